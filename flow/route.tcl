source flow/load.tcl
read_db $build/4_cts.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/btu_func.sdc

# scan_en and test_mode stay free in the flow, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# global route
# The global router counts no track over the SRAMs on any layer, so every
# crossing of the fifo column and the frame buffers takes a channel. Layer
# adjustments are low for that reason, and a small overflow left at the
# channel mouths goes on to detailed routing, which reports what remains.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-Metal5 $upper_adjustment
global_route -congestion_report_file $reports/route_congestion.rpt -congestion_iterations 50 -allow_congestion -verbose
estimate_parasitics -global_routing
set stage global_route
source flow/timing_summary.tcl

# repair at global route
# Repair reads the parasitics of the routes above, and the block is routed
# again afterwards. Incremental routing during repair took over ten minutes
# before its first pass ended.
set_max_transition 1.5 [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement {500 400}
check_placement -verbose
global_route -congestion_report_file $reports/route_congestion_repaired.rpt -congestion_iterations 50 \
    -allow_congestion -verbose
estimate_parasitics -global_routing
set stage global_route_repaired
source flow/timing_summary.tcl

write_db $build/5_1_global_route.odb
