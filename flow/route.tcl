source flow/load.tcl
read_db $build/4_cts.odb
source flow/layer_rc.tcl
source flow/route_over_macros.tcl
set ::clock_tree_built 1
read_sdc constraints/btu_func.sdc

# scan_en and test_mode stay free in the flow, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_dont_use $repair_dont_use

# global route
# Metal5 over the SRAMs is open to the router (flow/route_over_macros.tcl),
# so the FIFO column is no longer a wall with three gates. Clock nets take
# Metal4 and Metal5, which carry a tenth of their tracks: on Metal2 and
# Metal3 a leaf detoured around the busy cpu channel and left 0.78 ns of skew
# between neighbouring FIFO registers (run route-5b).
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-Metal5 $upper_adjustment
close_layers_over_macros
keep_metal5_off_pin_edges
proc route_globally {report} {
    global reports
    route_over_macros global_route -congestion_report_file $reports/$report.rpt \
        -congestion_iterations 50 -allow_congestion -verbose
    estimate_parasitics -global_routing
}
route_globally route_congestion
set stage global_route
source flow/timing_summary.tcl

# repair at global route
# Repair reads the parasitics of the routes above, and the block is routed
# again afterwards. Incremental routing during repair took over ten minutes
# before its first pass ended. A round that leaves a setup or hold miss is
# followed by one more, on the new routes.
set_max_transition $repair_max_transition [current_design]
for {set round 1} {$round <= $repair_rounds} {incr round} {
    set_dont_use $repeater_dont_use
    repair_design
    unset_dont_use $repeater_dont_use
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement -max_displacement {500 400}
    check_placement -verbose
    route_globally route_congestion_repaired_$round
    set stage global_route_repaired_$round
    source flow/timing_summary.tcl
    set setup_wns [sta::worst_slack -max]
    set hold_wns [sta::worst_slack -min]
    puts [format "repair round %d: setup %.3f ns, hold %.3f ns" $round $setup_wns $hold_wns]
    if {$setup_wns >= 0 && $hold_wns >= 0} break
}

# antennas at global route
# The diodes go in on the global routes, before any detailed wire exists.
# The repair routes the nets that it changes again, in a global route that
# runs inside route_over_macros like every other. In run route-1, before a
# global route could cross the SRAMs on Metal5, that incremental route
# stalled for over twenty minutes; on the global route of run route-9 the
# repair inserted 278 diodes in 26 s at 4 threads and left 36 of 403 nets
# (one iteration). The timing ECO repairs what the detailed route leaves.
if {[check_antennas -report_file $reports/global_route_antenna.rpt]} {
    route_over_macros repair_antennas -ratio_margin $antenna_margin -iterations 3
    check_placement -verbose
    check_antennas -report_file $reports/global_route_antenna_repaired.rpt
}
estimate_parasitics -global_routing
set stage global_route_antennas
source flow/timing_summary.tcl

write_db $build/5_1_global_route.odb
