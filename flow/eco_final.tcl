# Views and timing of the functional ECO's layout: the routed database of
# the round that flow/eco_functional.tcl hands on (ECO_FINAL_DB), whose
# extraction it has copied to 6_final.spef, in a session of its own.
source flow/load.tcl
read_db $::env(ECO_FINAL_DB)
set ::clock_tree_built 1
read_sdc constraints/btu_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set block [ord::get_db_block]

# every signal net with a load is routed
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "[llength $unrouted] nets are not routed, such as [lindex $unrouted 0]"
}

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
# the SPEF copy keeps the extraction's date, which is older than the
# database just written, and the views refuse a SPEF older than its
# database (run route-19e); it is the extraction of these wires
file mtime $build/6_final.spef [clock seconds]
read_corner_spef $build/6_final.spef
set stage eco_functional
source flow/timing_summary.tcl
