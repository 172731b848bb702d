source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib

proc macro_of {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$prefix\[./\]*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro under $prefix, found [llength $found]"
    }
    return [lindex $found 0]
}

# Sign-off times the slow corner at the kit's maximum RC and the fast corner
# at its minimum, with the extracted capacitance times 1.12 and 0.88 (the
# capacitance unit of its SPEF for each corner). Extracted parasitics are
# read the same way, through a copy per corner: read at nominal, the routed
# block of run route-12 showed -0.693 ns of setup where sign-off read
# -1.300 ns on the same wires. The wire estimates follow the same factors
# (flow/layer_rc.tcl).
set rc_corner_factors {slow 1.12 fast 0.88}
proc read_corner_spef {spef} {
    foreach {corner factor} $::rc_corner_factors {
        set in [open $spef]
        set text [read $in]
        close $in
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $factor PF" text]} {
            error "$spef does not give its capacitance in units of 1 PF"
        }
        set out [open $spef.$corner w]
        puts -nonewline $out $text
        close $out
        read_spef -corner $corner $spef.$corner
    }
}
