# Global route probe: one global route of a clock-tree database, as the
# route stage's first one, with a chosen number of congestion iterations,
# and what it does to the wires. It writes to $BUILD_DIR/reports:
#   probe_congestion.rpt   the router's congestion report (overflow left)
#   probe_detours.txt      per signal net: name, pin span (half perimeter,
#                          um), global route length (um, from the guides),
#                          and the pin box (x0 y0 x1 y1, dbu)
# and prints the worst setup slack and its total. It is a diagnostic, not a
# check, and writes no database.
#   PROBE_DB          database after the clock tree (4_cts.odb)
#   PROBE_ITERATIONS  congestion iterations (the route stage uses 50)
#   PROBE_CRITICAL    percentage of nets, worst slack first, that the router
#                     favours in its congestion iterations (default 0)
source flow/load.tcl
read_db $::env(PROBE_DB)
source flow/layer_rc.tcl
source flow/route_over_macros.tcl
set ::clock_tree_built 1
read_sdc constraints/btu_func.sdc
# as in the route stage, scan_en and test_mode stay free
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-Metal5 $upper_adjustment
close_layers_over_macros
set critical [expr {[info exists ::env(PROBE_CRITICAL)] ? $::env(PROBE_CRITICAL) : 0}]
if {$critical > 0} {
    # slacks from placement for the router to rank the nets by
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
route_over_macros global_route -congestion_report_file $reports/probe_congestion.rpt \
    -congestion_iterations $::env(PROBE_ITERATIONS) -allow_congestion \
    -critical_nets_percentage $critical -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 1
if {[info exists ::env(PROBE_PATHS)]} {
    report_checks -path_delay max -fields {cap slew fanout} -digits 3 -group_path_count $::env(PROBE_PATHS)
}

set block [ord::get_db_block]
set out [open $reports/probe_detours.txt w]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} continue
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::max {*}$ys]
    # each guide is a run of gcells on one layer; its length is counted
    # from the centre of its first gcell to the centre of its last
    set length 0.0
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] < 2} continue
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    }
    puts $out [format "%s %.1f %.1f %d %d %d %d" [$net getName] \
        [expr {($x1 - $x0 + $y1 - $y0) / 1000.0}] [expr {$length / 1000.0}] $x0 $y0 $x1 $y1]
}
close $out
