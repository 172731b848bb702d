# Earliest and latest rising-edge arrival of each clock at the register and
# SRAM clock pins (clock gates aside), from the port with no driver, as the
# timing models are written (flow/views.tcl): one corner a session.
# usage: C=slow|typ|fast BUILD_DIR=build/btu VIEWS_DIR=build/views/btu \
#        openroad -no_init -exit scripts/clock_insertion.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set corner $::env(C)
set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$stdcell_corner.lib
read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
read_db $::env(BUILD_DIR)/6_final.odb
read_spef $::env(VIEWS_DIR)/btu_$corner.spef
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/btu_func.sdc
sta::worst_slack_cmd max
set found {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK] [get_pins -hierarchical */B_CLK]] {
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict for {name time} $corners {
            dict lappend found $clock $time
        }
    }
}
if {![dict size $found]} {
    puts "FAIL no clock arrival found"
    exit 1
}
dict for {clock times} $found {
    set sorted [lsort -real $times]
    puts [format "%s %s: %d pins, %.2f to %.2f ns" $corner $clock [llength $sorted] \
        [expr {[lindex $sorted 0] * 1e9}] [expr {[lindex $sorted end] * 1e9}]]
}
