set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set revision $::env(VIEWS_REVISION)
set corner $::env(VIEWS_CORNER)
set_thread_count $::env(THREADS)

# one corner a session
set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$stdcell_corner.lib
read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
read_db $build/6_final.odb
read_spef $views/btu_$corner.spef

# The model is written without the port drivers, because write_timing_model
# counts the clock port's driving cell into every arc (0.3 ns of clk_core
# insertion at the slow corner), and the top times its own drivers.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/btu_func.sdc

set model $views/btu_$corner.lib
write_timing_model -library_name ${revision}_$corner -cell_name btu $model

# operating conditions of the corner
set in [open $model]
set text [read $in]
close $in
if {![regexp {nom_temperature\s*:\s*([-0-9.]+);} $text -> temperature]
    || ![regexp {nom_voltage\s*:\s*([-0-9.]+);} $text -> voltage]} {
    error "$model gives no nominal voltage and temperature"
}
set conditions "  operating_conditions ($stdcell_corner) {\n    process : 1;\n    temperature : $temperature;\n"
append conditions "    voltage : $voltage;\n  }\n  default_operating_conditions : $stdcell_corner;\n"
if {![regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1$conditions" text]} {
    error "$model has no line to put the operating conditions after"
}
set out [open $model w]
puts -nonewline $out $text
close $out
