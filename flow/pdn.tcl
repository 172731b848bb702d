source flow/load.tcl
read_db $build/2_1_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and top straps, the block's pins on TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
    -spacing [expr {$topmetal1_strap_pitch / 2 - $topmetal1_strap_width}] \
    -offset [expr {$topmetal1_strap_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_strap_width -pitch $topmetal2_strap_pitch \
    -spacing [expr {$topmetal2_strap_pitch / 2 - $topmetal2_strap_width}] \
    -offset [expr {$topmetal2_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# sram supplies run upright on Metal4, crossed here by sparse Metal5 straps
define_pdn_grid -name sram -macro -cells $sram -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
    -spacing [expr {$metal5_strap_pitch / 2 - $metal5_strap_width}] -offset [expr {$metal5_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $build/2_2_pdn.odb
