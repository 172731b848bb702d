# usage: openroad -no_init -exit scripts/check_clock_tree.tcl
# environment: BUILD_DIR, CLOCK_TREE_DB (default final), CLOCK_TREE_BAD=1 for the bad case
source flow/load.tcl
source flow/clock_taps.tcl
set stage [expr {[info exists ::env(CLOCK_TREE_DB)] ? $::env(CLOCK_TREE_DB) : "6_final"}]
if {![file exists $build/$stage.odb]} {
    puts "FAIL clock tree: $build/$stage.odb not found"
    exit 2
}
read_db $build/$stage.odb
source flow/layer_rc.tcl
set ::clock_tree_built 1
read_sdc constraints/btu_func.sdc
if {[file exists $build/$stage.spef]} {
    read_corner_spef $build/$stage.spef
    set parasitics "extracted ($stage.spef, capacitance per corner as in flow/load.tcl)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set block [ord::get_db_block]
set failed 0

proc gate_output {gate} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ ""} [$inst getName]] eq "$gate.u_cell"} {
            return [[$inst findITerm GCLK] getNet]
        }
    }
    error "no clock gate $gate"
}

# bad case
# Frame buffer 0's read clock moves to a leaf of the clk_mac registers, and
# the control register's leaves take clock pins from the settings gate's
# leaves until they are full, so both checks below must fail.
if {[info exists ::env(CLOCK_TREE_BAD)] && $::env(CLOCK_TREE_BAD)} {
    set late [lindex [lindex [gated_leaves [$block findNet clk_mac_delay_1_net]] 0] 0]
    foreach inst [$block getInsts] {
        if {[string match u_frame_buffer_0* [$inst getName]] && [[$inst getMaster] isBlock]} {
            set pin [$inst findITerm B_CLK]
            $pin disconnect
            $pin connect $late
        }
    }
    set donors [gated_leaves [gate_output u_config.u_gate_settings]]
    foreach leaf [gated_leaves [gate_output u_regs.g_register_gate\[0\].u_gate]] {
        set net [lindex $leaf 0]
        while {[llength [$net getITerms]] - 1 < $cts_cluster_size} {
            set donor [lindex [lindex $donors 0] 0]
            set moved 0
            foreach iterm [$donor getITerms] {
                if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                    $iterm disconnect
                    $iterm connect $net
                    set moved 1
                    break
                }
            }
            if {!$moved} {
                set donors [lrange $donors 1 end]
            }
        }
    }
    puts "bad case: frame buffer 0's read clock on a clk_mac leaf, control register leaves full"
}

# sram clock lead
# Every SRAM clock pin must arrive ahead of its clock's mean register
# arrival by at least the lead that the specification sets, at both corners.
puts "sram clock lead against the mean register arrival, parasitics $parasitics"
puts [format "%-32s %-6s %-9s %9s %9s" macro pin clock slow_ns fast_ns]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
        set name "[$inst getName]/$pin"
        set clock [expr {[string match u_frame_buffer_* [$inst getName]] && $pin eq "B_CLK" ? "clk_mac" : "clk_core"}]
        set lead {}
        foreach corner {slow fast} {
            lappend lead [expr {[mean_clock_arrival $clock $corner] - [pin_latency $name $clock $corner]}]
        }
        lassign $lead slow fast
        set verdict ok
        if {$slow < $sram_lead_min_slow || $fast < $sram_lead_min_fast} {
            set verdict FAIL
            incr failed
        }
        puts [format "%-32s %-6s %-9s %9.3f %9.3f  %s" [$inst getName] $pin $clock $slow $fast $verdict]
    }
}
puts "limit: at least $sram_lead_min_slow ns at the slow corner and $sram_lead_min_fast ns at the fast corner"

# free sink slots for the eco
puts ""
puts [format "%-36s %6s %6s %6s" gate leaves sinks free]
foreach gate {u_packer.u_gate_packer u_regs.g_register_gate[0].u_gate u_regs.u_gate_hold u_config.u_gate_settings} {
    set gated [gate_output $gate]
    set sinks 0
    foreach leaf [gated_leaves $gated] {
        incr sinks [lindex $leaf 1]
    }
    set free [free_slots $gated]
    set verdict ok
    if {$free < $eco_free_slots} {
        set verdict FAIL
        incr failed
    }
    puts [format "%-36s %6d %6d %6d  %s" $gate [llength [gated_leaves $gated]] $sinks $free $verdict]
}
puts "limit: at least $eco_free_slots free sink slots below each gate"

if {$failed} {
    puts "FAIL clock tree: $failed items"
    exit 1
}
puts "PASS clock tree"
