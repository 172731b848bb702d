source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set build $::env(BUILD_DIR)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
read_db $build/3_1_global_place.odb
source flow/layer_rc.tcl
read_sdc constraints/btu_func.sdc
estimate_parasitics -placement

# every data input toggles in one cycle of ten
set_power_activity -input -activity 0.1
report_power > $build/reports/power_estimate.txt
report_power -instances [get_cells -filter "ref_name == $sram" *] >> $build/reports/power_estimate.txt
