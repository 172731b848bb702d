source flow/load.tcl
read_db $build/5_1_global_route.odb
source flow/layer_rc.tcl
set ::clock_tree_built 1
read_sdc constraints/btu_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# fill ahead of detailed routing
# Decap cells break the kit's Metal1 rule M1.b, so only fill cells are placed.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect

# detailed route
# The router's passes are capped, so that a run whose last faults do not
# converge still ends, with those faults reported. The routed block is
# saved before antenna repair. The faults are also written after every
# pass, so that the hard places of a long route can be read while it runs:
# in runs route-9d and route-10 the passes from the tenth on took 15 to 30
# minutes each on two or three threads, and the report came only at the end.
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $route_passes -verbose 1
write_db $build/5_2_detail_route.odb

# antennas after routing
# The diodes go in at global route (flow/route.tcl); these rounds, off by
# default, repair what the detailed route left. The diodes need room beside
# the gates: with the fill in place their legalization failed (DPL-0036,
# run route-6), so the fill is taken out for the repair and placed again
# before the router mends the nets.
set antenna_round 0
while {$antenna_rounds > 0 && [check_antennas -report_file $reports/route_antenna_$antenna_round.rpt] && $antenna_round < $antenna_rounds} {
    incr antenna_round
    remove_fillers
    repair_antennas -ratio_margin $antenna_margin
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/route_drc_$antenna_round.rpt \
        -droute_end_iter $route_passes -verbose 1
}
write_db $build/5_route.odb
