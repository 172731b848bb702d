source flow/load.tcl
read_db $build/5_3_antenna.odb
source flow/routed.tcl
read_antenna_pins $build/5_3_antenna_pins.txt

# Timing rounds on the routed block
# A round runs only on a setup or hold miss of the extracted block. Setup is
# repaired by resizing and pin swaps alone: the rounds of runs route-12e,
# route-12x and route-14e also buffered and repaired slew across the block,
# rerouted 250 nets or more and ended with router faults or worse setup.
# In run route-17 three endpoints behind the packer's grant-to-mark chain
# (u_packer.marked[59] and two more) read -0.850 ns after the antenna diodes,
# on one-drive gates (nor3_1, and2_1) of 0.85 to 0.92 ns.
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
set eco_setup_margin 0.1
set eco_hold_margin 0.05
# A gate on a failing setup path whose own delay reaches this (slow corner,
# ns) drives a long net by itself: it gets a buffer beside it.
set eco_weak_driver_delay 1.0

# Timing ECO on the routed block
# The last setup, hold, slew and capacitance misses that extraction shows on
# the routed block are repaired on the extracted parasitics: the resizer reads
# the SPEF of each net that it leaves alone and a placement estimate for each
# net that it edits. The nets that the repair touched lose their wires and the
# detailed router routes them again; the other nets keep their wires.
# Extraction runs in a session of its own (flow/extract.tcl), since in this

# nets of the macro inputs over their slew limit, and nets of any pin over
# its capacitance limit
# In run route-17 the read enable of frame buffer 1 (B_MEN, 0.647 ns against
# 0.595 ns) also reached an or2 of the frame output 400 um away. In run
# route-22 three register outputs stayed over the library's 300 fF (the
# worst 326 fF) after the detailed route, where global routing had read
# them under the limit at the last electrical repair; sign-off failed on
# them. Only such nets are repaired, everything else is held, and
# repair_design keeps a margin of 10% so that the rerouted net stays under
# the limit.
proc violator_nets {report check macros_only} {
    report_check_types $check -violators > $report
    set block [ord::get_db_block]
    set nets {}
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin]} continue
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} {
            error "violator report $report: no instance $inst_name"
        }
        if {$macros_only && ![[$inst getMaster] isBlock]} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && $net ni $nets} {
            lappend nets $net
        }
    }
    close $in
    return $nets
}
proc macro_slew_nets {report} {
    return [violator_nets $report -max_slew 1]
}
proc electrical_nets {stage} {
    global reports
    set nets [macro_slew_nets $reports/${stage}_macro_slew.txt]
    foreach net [violator_nets $reports/${stage}_capacitance.txt -max_capacitance 0] {
        if {$net ni $nets} {
            lappend nets $net
        }
    }
    return $nets
}
# Weak drivers of long nets on failing setup paths
# Resizing cannot help a gate that is already at its largest size, and a
# rising nor3 drives through three series transistors. In route-30's global
# route the second repair round moved the first repeater of the net from
# _45031_ (sg13g2_nor3_2, frame output) to u_frame_out.fb_read_enable[0]
# 277 um away, and the gate's own delay rose to 2.66 ns (clk_mac -0.772
# ns). Such a gate gets a sg13g2_buf_8 beside it that takes all its loads,
# so that it drives a few femtofarads and the buffer drives the wire.
proc isolate_weak_drivers {report} {
    global eco_weak_driver_delay
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -digits 3 > $report
    set done {}
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {![regexp {^\s+([0-9.]+)\s+[-0-9.]+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)\s*$} $line -> delay inst_name pin master]} continue
        if {$delay < $eco_weak_driver_delay || [string match *buf* $master] || [string match *dlygate* $master]} continue
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} {
            error "weak-driver report $report: no instance $inst_name"
        }
        if {[[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || "$inst_name/$pin" in $done || [$net getSigType] in {CLOCK RESET}} continue
        lappend done "$inst_name/$pin"
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [$inst getLocation] x y
        }
        puts [format "weak driver %s/%s (%s, %.3f ns): buffered beside it" $inst_name $pin $master $delay]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_pins [iterm_name $iterm]]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name weak_buf -net_name weak_net
    }
    close $in
    return [llength $done]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A net that the repair leaves as it was (same pins, same driver) gets a
# sg13g2_buf_8 beside its driver that drives all its loads. The resizer
# judges a net by a placement estimate: a routed net longer than that
# estimate stays over the limit. In run route-29 round 1 left _45039_/Y at
# the limit (303.5 fF at sign-off), and a second round reported the net
# repaired with no cell added or resized.
proc repair_slew_of {nets} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set before {}
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "net [$net getName] over a limit has no driving cell"
        }
        dict set before [$net getName] [list [llength [$net getITerms]] [[[$driver getInst] getMaster] getName]]
    }
    set free {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            dict set free [[$iterm getInst] getName] 1
        }
    }
    set held {}
    foreach net [$block getNets] {
        if {$net ni $nets && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    foreach inst [$block getInsts] {
        if {![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    repair_design -slew_margin 10 -cap_margin 10
    foreach object $held {
        $object setDoNotTouch 0
    }
    set buffered 0
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {[list [llength [$net getITerms]] [[[$driver getInst] getMaster] getName]] ne [dict get $before [$net getName]]} continue
        lassign [$driver getAvgXY] found x y
        if {!$found} {
            lassign [[$driver getInst] getLocation] x y
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_pins [iterm_name $driver]]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name limit_buf -net_name limit_net
        incr buffered
    }
    puts "nets over a limit: [llength $nets], [expr {[llength $nets] - $buffered}] repaired by the resizer, $buffered buffered beside their driver"
}

read_routed_parasitics $build/5_3_antenna.spef
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set slew_nets [electrical_nets eco_before]
puts [format "routed block before the ECO: setup %.3f ns, hold %.3f ns, %d nets over a macro input's slew limit or a capacitance limit" \
    $setup_wns $hold_wns [llength $slew_nets]]

for {set round 1} {$round <= $eco_rounds && ($setup_wns < 0 || $hold_wns < 0 || [llength $slew_nets])} {incr round} {
    set before [net_shapes]
    remove_fillers
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    read_routed_parasitics $routed_spef
    if {[llength $slew_nets]} {
        repair_slew_of $slew_nets
    }
    if {$setup_wns < 0} {
        puts "eco round $round: [isolate_weak_drivers $reports/eco_${round}_weak_drivers.txt] weak drivers buffered"
        repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap"
    }
    if {$hold_wns < 0} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }

    # only new and resized cells move: the others are locked while the
    # new ones are legalized (unlocked, every cell moved by 3 um on average)
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {500 400}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # nets whose pins changed or moved lose their detailed wires
    set after [net_shapes]
    set touched 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "eco round $round: $touched nets touched"
    # fresh guides for every net; the routed ones keep their wires
    route_over_macros global_route -allow_congestion
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/eco_drc_$round.rpt -drc_report_iter_step 1 \
        -droute_end_iter $route_passes -verbose 1
    if {$antenna_diode_rounds > 0} {
        puts "routed antenna diodes after round $round: [repair_routed_antennas $antenna_diode_rounds eco_${round}_antenna]"
    }

    extract_routed 5_3_eco_$round
    set stage eco_$round
    source flow/timing_summary.tcl
    set setup_wns [sta::worst_slack -max]
    set hold_wns [sta::worst_slack -min]
    set slew_nets [electrical_nets eco_$round]
    puts [format "eco round %d: setup %.3f ns, hold %.3f ns, %d nets over a macro input's slew limit or a capacitance limit" \
        $round $setup_wns $hold_wns [llength $slew_nets]]
}

write_db $build/5_3_eco.odb
