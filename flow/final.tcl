source flow/load.tcl
read_db $build/5_3_eco.odb
source flow/layer_rc.tcl
set ::clock_tree_built 1
read_sdc constraints/btu_func.sdc

# views for sign-off and the scan check
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# extracted timing
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_corner_spef $build/6_final.spef
set stage final
source flow/timing_summary.tcl
