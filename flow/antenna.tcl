source flow/load.tcl
read_db $build/5_route.odb
source flow/routed.tcl

# Antenna repair of the routed block, then its extraction and timing before
# the timing ECO (flow/eco.tcl), which starts from this stage's database.
if {$antenna_diode_rounds > 0} {
    puts "routed antenna diodes: [repair_routed_antennas $antenna_diode_rounds routed_antenna]"
}

extract_routed 5_3_antenna
set stage eco_before
source flow/timing_summary.tcl
write_db $build/5_3_antenna.odb
write_antenna_pins $build/5_3_antenna_pins.txt
