source flow/load.tcl
read_db $build/3_place.odb
source flow/layer_rc.tcl
read_sdc constraints/btu_func.sdc

# scan_en and test_mode stay free in the flow, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_dont_use $repair_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
source flow/clock_taps.tcl
source flow/scan_order.tcl
source flow/cell_report.tcl
set block [ord::get_db_block]

# sram clock pins off the tree
# The read data leaves a macro about 6.6 ns after its clock at the slow
# corner, so the macros are clocked ahead of the registers. The builder
# ignores pin latencies, so their pins are taken off before the tree and
# fed from an early tree net afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        dict lappend sram_clock_pins [[$iterm getNet] getName] $iterm
        $iterm disconnect
    }
}

# register trees
# The kit's fanout limit of 8 holds on clock nets too, so clusters are 8
# sinks at most. A buffer distance of 150 um is the largest that still
# splits the small trees behind the clock gates into levels of 8. Clock
# nets get no wider spacing, because the channels between the SRAMs are
# the block's routing bottleneck.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_buffer $cts_sink_buffer -dont_use_dummy_load \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -apply_ndr none -repair_clock_nets
detailed_placement -max_displacement {500 400}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree latency buffers rebuilt from delay cells (flow/clock_taps.tcl)
rebuild_delay_chains $reports/cts_delay_chains.txt

# clk_mac register delay
# The clk_mac registers sit next to the port, so their tree is too short
# to tap the frame buffers' read clock ahead of them. Buffers are added in
# front of the register tree until the lead is reached.
if {[lsort [dict keys $sram_clock_pins]] ne {clk_core clk_mac}} {
    error "sram clock pins on unexpected nets: [dict keys $sram_clock_pins]"
}
set mac_root [$block findNet clk_mac]
set mac_tap [odb::dbNet_create $block clk_mac_sram]
$mac_tap setSigType CLOCK
foreach iterm [dict get $sram_clock_pins clk_mac] {
    $iterm connect $mac_tap
}
tap_buffer $mac_root $mac_tap clk_mac_sram_buf
estimate_parasitics -placement
set mac_pin [iterm_name [lindex [dict get $sram_clock_pins clk_mac] 0]]
set mac_delay 0
while {[mean_clock_arrival clk_mac slow] - [pin_latency $mac_pin clk_mac slow] < $sram_clock_lead} {
    if {[incr mac_delay] > 12} {
        error "clk_mac lead not reached with 12 delay buffers"
    }
    delay_root $mac_root clk_mac_delay_$mac_delay
    set mac_root [$block findNet clk_mac_delay_${mac_delay}_net]
    estimate_parasitics -placement
}
puts "clk_mac delay buffers: $mac_delay"

# clk_core sram taps
# Each macro gets one buffer on the tree net whose arrival is nearest the
# lead before the registers' mean, among nets with a free fanout slot.
set target [expr {[mean_clock_arrival clk_core slow] - $sram_clock_lead - $tap_buffer_delay}]
set candidates [tree_net_arrivals clk_core]
set by_macro {}
foreach iterm [dict get $sram_clock_pins clk_core] {
    dict lappend by_macro [[$iterm getInst] getName] $iterm
}
set used {}
dict for {macro iterms} $by_macro {
    set tap_net [odb::dbNet_create $block ${macro}_clock]
    $tap_net setSigType CLOCK
    foreach iterm $iterms {
        $iterm connect $tap_net
    }
    lassign [sink_centre $tap_net] x y
    set best [best_tap $candidates $used $target $x $y]
    dict incr used [$best getName]
    tap_buffer $best $tap_net ${macro}_clock_buf
    puts "sram clock $macro on [$best getName]"
}
detailed_placement -max_displacement {500 400}
estimate_parasitics -placement

# A tap chosen by arrival and distance alone left leads of 0.27 ns slow and
# 0.10 ns fast (frame-buffer port A), at the limits before any routing. A
# macro whose lead is short of a limit plus its margin moves to an earlier
# tree net, by the shortfall counted at the slow corner; the fast-corner
# lead is about a third of the slow one.
proc macro_lead {macro corner} {
    set lead inf
    foreach pin {A_CLK B_CLK} {
        set iterm [[[ord::get_db_block] findInst $macro] findITerm $pin]
        if {[[$iterm getNet] getName] ne "${macro}_clock"} continue
        set lead [expr {min($lead, [mean_clock_arrival clk_core $corner] - [pin_latency [iterm_name $iterm] clk_core $corner])}]
    }
    return $lead
}
set tried {}
for {set pass 1} {$pass <= 8} {incr pass} {
    size_loaded_chain_cells
    set moved 0
    dict for {macro iterms} $by_macro {
        set slow [macro_lead $macro slow]
        set fast [macro_lead $macro fast]
        set short [expr {max($sram_lead_min_slow + $sram_lead_margin - $slow,
                             3.0 * (max($sram_lead_min_fast + $sram_lead_margin / 2, $sram_hold_lead_fast) - $fast))}]
        if {$short <= 0} continue
        set buffer [$block findInst ${macro}_clock_buf]
        set input [$buffer findITerm A]
        set old [$input getNet]
        dict lappend tried $macro $old
        dict incr used [$old getName] -1
        lassign [sink_centre [$block findNet ${macro}_clock]] x y

        # Arrivals are compared at the tree nets' drivers. The buffer's own
        # input also carries the wire from its net, and measured there a net
        # of the same level looked earlier: in runs route-11 and route-11w
        # the cpu read FIFO's buffer went round leaf-level nets and ended
        # with leads of 0.177 and 0.004 ns. A net tried once for a macro is
        # not taken again.
        set old_arrival [pin_latency [iterm_name $input] clk_core slow]
        foreach candidate $candidates {
            if {[lindex $candidate 0] eq $old} {
                set old_arrival [lindex $candidate 1]
            }
        }
        set earlier {}
        foreach candidate $candidates {
            if {[lindex $candidate 0] ni [dict get $tried $macro] && [lindex $candidate 1] < $old_arrival - 0.05} {
                lappend earlier $candidate
            }
        }
        if {[llength $earlier] == 0} {
            dict incr used [$old getName]
            if {$slow < $sram_lead_min_slow || $fast < $sram_lead_min_fast} {
                error "no earlier tree net for the clock of $macro"
            }
            puts [format "sram clock %s: lead %.3f slow, %.3f fast, inside its margin; no earlier tree net" \
                $macro $slow $fast]
            continue
        }
        set best [best_tap $earlier $used [expr {$old_arrival - $short - 0.05}] $x $y]
        dict incr used [$best getName]
        $input disconnect
        $input connect $best
        puts [format "sram clock %s: lead %.3f slow, %.3f fast; moved from %s to %s" \
            $macro $slow $fast [$old getName] [$best getName]]
        incr moved
    }
    if {$moved == 0} break
    estimate_parasitics -placement
}

# far clock leaves (flow/clock_taps.tcl), before the leads are reported and
# the free slots counted
split_clock_leaves
detailed_placement -max_displacement {500 400}
estimate_parasitics -placement

# port registers (flow/clock_taps.tcl)
# Measured on placement estimates, the early branch of run route-17e stood
# 0.357 ns below the mean, and 0.628 ns once routed and extracted, so the
# tree stage holds the port registers to a tighter target than sign-off.
foreach clock {clk_core clk_mac clk_reg} {
    balance_port_registers $clock $port_skew_target
}
detailed_placement -max_displacement {500 400}
estimate_parasitics -placement
size_loaded_chain_cells

# sram clock lead
set lead_report [open $reports/cts_sram_clock_lead.txt w]
puts $lead_report [format "%-36s %-6s %-9s %10s %10s" macro pin clock slow_ns fast_ns]
dict for {clock iterms} $sram_clock_pins {
    foreach iterm $iterms {
        set pin [iterm_name $iterm]
        set slow [expr {[mean_clock_arrival $clock slow] - [pin_latency $pin $clock slow]}]
        set fast [expr {[mean_clock_arrival $clock fast] - [pin_latency $pin $clock fast]}]
        puts $lead_report [format "%-36s %-6s %-9s %10.3f %10.3f" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] $clock $slow $fast]
    }
}
close $lead_report
puts [exec cat $reports/cts_sram_clock_lead.txt]

# free sink slots for the eco
# The ECO adds flops to the packer's leaves after the tree is frozen, and
# its enable bit joins the control register, its holding flops and the
# core's settings copy. A gate with fewer than eight free slots gets a
# second leaf beside its fullest one.
set slot_report [open $reports/cts_free_slots.txt w]
puts $slot_report [format "%-36s %6s %6s %6s" gate leaves sinks free]
set split 0
foreach gate {u_packer.u_gate_packer u_regs.g_register_gate[0].u_gate u_regs.u_gate_hold u_config.u_gate_settings} {
    set cell ""
    foreach inst [$block getInsts] {
        if {[string map {\\ ""} [$inst getName]] eq "$gate.u_cell"} {
            set cell $inst
        }
    }
    if {$cell eq ""} {
        error "no clock gate $gate"
    }
    set gated [[$cell findITerm GCLK] getNet]
    while {[free_slots $gated] < $eco_free_slots} {
        split_leaf $gated clkbuf_eco_leaf_[incr split]
    }
    set sinks 0
    foreach leaf [gated_leaves $gated] {
        incr sinks [lindex $leaf 1]
    }
    puts $slot_report [format "%-36s %6d %6d %6d" $gate [llength [gated_leaves $gated]] $sinks [free_slots $gated]]
}
close $slot_report
puts [exec cat $reports/cts_free_slots.txt]
detailed_placement -max_displacement {500 400}

# scan chains in clock-leaf order (flow/scan_order.tcl)
estimate_parasitics -placement
order_scan_chains $reports/cts_scan_order.txt
detailed_placement -max_displacement {500 400}

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/btu_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# repair with both corners loaded
set_max_transition $repair_max_transition [current_design]
estimate_parasitics -placement
set_dont_use $repeater_dont_use
repair_design
unset_dont_use $repeater_dont_use
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement {500 400}
check_placement -verbose

write_db $build/4_cts.odb
write_def $build/4_cts.def
report_hold_buffer_loads $reports/cts_hold_buffers.txt

estimate_parasitics -placement
set stage cts
source flow/timing_summary.tcl
report_clock_skew -corner slow
report_clock_skew -corner fast
