source flow/load.tcl
read_db $build/2_2_pdn.odb
source flow/layer_rc.tcl
read_sdc constraints/btu_func.sdc

# scan_en and test_mode stay free in the flow, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# placement without pins, pins in their edge ranges, then the full placement
global_placement -skip_io -density $place_density
source flow/pins.tcl
# Timing-driven placement stops in its buffering pass with RSZ-2008 once
# the block has fenced regions, so timing is repaired after placement.
global_placement -density $place_density

source flow/scan_stitch.tcl

write_db $build/3_1_global_place.odb
write_def $build/3_1_global_place.def
write_verilog $build/3_1_global_place.v
