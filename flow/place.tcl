source flow/load.tcl
read_db $build/3_1_global_place.odb
source flow/layer_rc.tcl
read_sdc constraints/btu_func.sdc

# scan_en and test_mode stay free in the flow, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_dont_use $repair_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# fences end with global placement
# Port, repair, tree and hold buffers join no fence, and a fence that they
# fill stops the legalizer (DPL-0017), so from here on every cell
# legalizes freely near the place that the fenced global placement gave it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    foreach inst [$region getRegionInsts] {
        $region removeInst $inst
    }
    odb::dbRegion_destroy $region
}

# The prefetch region's north-west corner takes more than its rows at
# global placement (the cells that read the mot FIFOs pile against the
# column, up to 190% of a 20 um square), and the legalizer moved the
# overflow to the nearest free rows: north, past the region's edge, into
# the strip between the column and frame buffer 0 (route-29: 18 cells up
# to 17 um, one pop-pointer register among them, floorplan check "unit
# places"). A placement blockage
# over the strip's first 40 um keeps the overflow inside the region, and
# repair and tree buffers out of the strip's mouth, for the rest of the
# flow. The strip above it stays open for the repeaters of the nets into
# the packer's channel.
set dbu [$block getDbUnitsPerMicron]
set strip_west [[[macro_of u_fifo_cpu_rd] getBBox] xMax]
set strip_south [[[macro_of u_frame_buffer_0] getBBox] yMin]
set strip_east [[[macro_of u_frame_buffer_0] getBBox] xMin]
odb::dbBlockage_create $block $strip_west $strip_south $strip_east [expr {$strip_south + round($strip_mouth_blockage * $dbu)}]

# port buffers
buffer_ports

# electrical repair, with slews held inside the 2.5 ns of the library
# so that long nets between regions are buffered
set_max_transition $repair_max_transition [current_design]
estimate_parasitics -placement
set_dont_use $repeater_dont_use
repair_design
unset_dont_use $repeater_dont_use
detailed_placement -max_displacement {500 400}

# setup repair at the slow corner, both corners loaded
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin

# The rebuffer move strings long chains of small buffers onto side paths
# that then become critical. Every rebuffer cell driven by another one is
# removed, and the paths are repaired again by sizing alone.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
            lappend chained [$inst getName]
        }
    }
}
puts "chained rebuffer cells: [llength $chained]"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $place_setup_margin -sequence "sizeup,swap"
}
detailed_placement -max_displacement {500 400}
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_place.odb
write_def $build/3_place.def

estimate_parasitics -placement
set stage place
source flow/timing_summary.tcl
