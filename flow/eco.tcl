source flow/load.tcl
read_db $build/5_route.odb
source $platform/setRC.tcl
source flow/route_over_macros.tcl
set ::clock_tree_built 1
read_sdc constraints/btu_func.sdc

# scan_en and test_mode stay free in the flow, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_dont_use $repair_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
set block [ord::get_db_block]

# rounds of the ECO (none leaves the routed block as it is: make eco
# ECO_ROUNDS=0), and the margins that they repair to
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
set eco_setup_margin 0.1
set eco_hold_margin 0.05

# Timing ECO on the routed block
# The last setup and hold misses that extraction shows on the routed block
# are repaired with global-route parasitics, the nets that the repair
# touched lose their wires, and the detailed router routes them again; the
# other nets keep their wires.
proc extract_routed {name} {
    global platform build
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$name.spef
    read_spef $build/$name.spef
}

# pins and places of every signal net, to find the nets an edit touched
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

extract_routed 5_3_eco_before
set stage eco_before
source flow/timing_summary.tcl
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "routed block before the ECO: setup %.3f ns, hold %.3f ns" $setup_wns $hold_wns]

for {set round 1} {$round <= $eco_rounds && ($setup_wns < 0 || $hold_wns < 0)} {incr round} {
    set before [net_shapes]
    remove_fillers
    # The resizer reads the global routes of the nets it edits, and those
    # of the routed block may predate the antenna diodes (RSZ-0074 on an
    # incremental start), so the block is routed globally afresh.
    route_over_macros global_route -allow_congestion
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement -max_displacement {500 400}
    check_placement -verbose

    # nets whose pins changed or moved lose their detailed wires
    set after [net_shapes]
    set touched 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "eco round $round: $touched nets touched"
    route_over_macros global_route -allow_congestion
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $reports/eco_drc_$round.rpt -droute_end_iter $route_passes -verbose 1
    if {[check_antennas -report_file $reports/eco_antenna_$round.rpt]} {
        remove_fillers
        repair_antennas -ratio_margin $antenna_margin
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        detailed_route -output_drc $reports/eco_drc_${round}_antenna.rpt -droute_end_iter $route_passes -verbose 1
    }

    extract_routed 5_3_eco_$round
    set stage eco_$round
    source flow/timing_summary.tcl
    set setup_wns [sta::worst_slack -max]
    set hold_wns [sta::worst_slack -min]
    puts [format "eco round %d: setup %.3f ns, hold %.3f ns" $round $setup_wns $hold_wns]
}

write_db $build/5_3_eco.odb
