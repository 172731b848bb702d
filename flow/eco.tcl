source flow/load.tcl
read_db $build/5_3_antenna.odb
source flow/routed.tcl
read_antenna_pins $build/5_3_antenna_pins.txt

# Timing rounds on the routed block
# A round runs only on a setup or hold miss, or a slew or capacitance
# fault, of the extracted block. Setup is repaired by resizing alone, timed
# on the extracted wires (size_on_routed_parasitics below), after the weak
# drivers of failing paths get a buffer: the rounds of runs route-12e,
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
# the routed block are repaired with the extracted parasitics read. Sizing
# keeps every net's extracted wire; hold repair and the buffers of weak
# drivers and of nets over a limit are timed on a placement estimate of the
# nets that they make. The nets that the repair touched lose their wires and
# the detailed router routes them again; the other nets keep their wires.

# nets of any pin over its slew or capacitance limit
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
# Every pin over its slew limit counts, a cell's as well as a macro's: in
# run route-30 a detoured reroute left the data pin of a prefetch register
# at 3.03 ns against the library's 2.51 ns, which the rounds did not look
# for and sign-off failed on.
proc slew_nets {report} {
    return [violator_nets $report -max_slew 0]
}
proc electrical_nets {stage} {
    global reports
    set nets [slew_nets $reports/${stage}_slew.txt]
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

# Setup repair on the routed parasitics
# The resizer times each net that it edits on a placement estimate, which
# on the long nets of the congested prefetch and packer area reads far
# under the routed wire: in run route-30 its first round read -0.330 ns
# as +0.203 ns after one resize and one pin swap, and extraction gave
# -0.028 ns; its second read +0.286 ns and extraction gave -0.280 ns. Here
# a gate on the worst failing paths is only resized to a larger cell of
# its own family, which keeps its pins and its nets, so that the extracted
# parasitics of every net stay valid (replace_cell keeps them) and each
# move is timed on the routed wires. A move is kept when it raises the
# worst setup slack (or, at equal worst slack, the total), does not take
# hold below zero or below its value before, and adds no slew or
# capacitance fault; the moves stop at the margin or when none helps.
set eco_size_moves 60
set eco_size_paths 3
proc size_families {} {
    global repair_dont_use repeater_dont_use
    set families {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp {^(sg13g2_[a-z0-9_]+?)_([0-9]+)$} $name -> family drive]} continue
            if {$name in $repair_dont_use || $name in $repeater_dont_use} continue
            if {[regexp {dlygate|antenna|fill|decap|tie|lgcp|sighold|sdf|dfr|dll|dlh|ebuf|einv} $name]} continue
            dict lappend families $family [list $drive $name]
        }
    }
    dict for {family sizes} $families {
        dict set families $family [lsort -integer -index 0 $sizes]
    }
    return $families
}
# larger cells of an instance's own family, smallest first
proc larger_masters {families master} {
    if {![regexp {^(sg13g2_[a-z0-9_]+?)_([0-9]+)$} $master -> family drive] || ![dict exists $families $family]} {
        return {}
    }
    set found {}
    foreach size [dict get $families $family] {
        if {[lindex $size 0] > $drive} {
            lappend found [lindex $size 1]
        }
    }
    return $found
}
# gates that drive the data part of a path (the path's pins run from its
# endpoint back to its startpoint and on through the launching clock)
proc path_gates {path_end} {
    set block [ord::get_db_block]
    set gates {}
    set first 1
    foreach pin [[$path_end path] pins] {
        if {$first} {
            set first 0
            continue
        }
        if {[get_property $pin direction] ne "output"} continue
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq ""} break
        set name [get_full_name $inst]
        set db_inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$db_inst eq "NULL"} {
            error "path pin [get_full_name $pin]: no instance $name in the block"
        }
        set master [[$db_inst getMaster] getName]
        # the launching register or macro ends the data part
        if {[[$db_inst getMaster] isBlock] || [regexp {sdf|dfr|dll|dlh|lgcp} $master]} break
        if {[$db_inst isDoNotTouch] || [string match spare_* $name]} continue
        if {[[[$db_inst findITerm [get_property $pin lib_pin_name]] getNet] getSigType] in {CLOCK RESET}} continue
        lappend gates $name
    }
    return $gates
}
proc size_on_routed_parasitics {margin report} {
    global eco_size_moves eco_size_paths
    set families [size_families]
    set out [open $report w]
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    set faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts $out [format "start: setup %.3f ns, total %.3f ns, hold %.3f ns, %d slew or capacitance faults" $wns $tns $hold $faults]
    set refused {}
    set moves 0
    while {$wns < $margin && $moves < $eco_size_moves} {
        set gates {}
        foreach path_end [find_timing_paths -path_delay max -group_path_count $eco_size_paths -endpoint_path_count 1 -slack_max $margin] {
            foreach gate [path_gates $path_end] {
                if {$gate ni $gates} {
                    lappend gates $gate
                }
            }
        }
        set best {}
        set best_wns $wns
        set best_tns $tns
        foreach gate $gates {
            set inst [get_cells $gate]
            set master [get_property $inst ref_name]
            foreach larger [larger_masters $families $master] {
                if {"$gate $larger" in $refused} continue
                replace_cell $inst $larger
                set new_wns [sta::worst_slack -max]
                set new_tns [sta::total_negative_slack -max]
                replace_cell $inst $master
                if {$new_wns > $best_wns + 1e-4 || ($new_wns > $best_wns - 1e-4 && $new_tns > $best_tns + 1e-4)} {
                    set best [list $gate $master $larger]
                    set best_wns $new_wns
                    set best_tns $new_tns
                }
            }
        }
        if {$best eq ""} {
            puts $out "no move among [llength $gates] gates raises the worst or total setup slack"
            break
        }
        lassign $best gate master larger
        set inst [get_cells $gate]
        replace_cell $inst $larger
        set new_hold [sta::worst_slack -min]
        set new_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
        if {($new_hold < 0 && $new_hold < $hold) || $new_faults > $faults} {
            replace_cell $inst $master
            lappend refused "$gate $larger"
            puts $out [format "refused %s %s -> %s: hold %.3f ns, %d faults" $gate $master $larger $new_hold $new_faults]
            continue
        }
        incr moves
        set wns $best_wns
        set tns $best_tns
        set hold $new_hold
        set faults $new_faults
        puts $out [format "%s %s -> %s: setup %.3f ns, total %.3f ns, hold %.3f ns" $gate $master $larger $wns $tns $hold]
    }
    puts $out [format "end: %d moves, setup %.3f ns, total %.3f ns, hold %.3f ns, %d faults" $moves $wns $tns $hold $faults]
    close $out
    return $moves
}

# Guides of the nets that a round reroutes
# A global route of the whole block in a round gave fresh guides to every
# net; in the congested prefetch area of run route-30 the second round's
# guides took _02248_ (sg13g2_xnor2_1 to a prefetch pop-pointer register
# 38 um away) on a 730 um detour and the resized inverter's net _04800_
# 580 um east, and the detailed router followed them wherever it rerouted:
# 9 fF became 209 fF (a slew fault at the register, 3.03 ns) and 196 fF
# became 327 fF (setup -0.280 ns). A round now routes globally only the
# nets that it edits (incremental global route, as the antenna rounds do),
# and every other net keeps its guides. Guides drawn over the box of a
# touched net's pins instead (run route-30e) let the router cross the
# frame buffers' SRAMs on Metal4 and Metal5: read_data[184] and
# ethertype[12] ended with 73 shorts to the supply nets.
proc router_faults {report} {
    if {![file exists $report]} {
        error "router report $report is missing"
    }
    set in [open $report]
    set count [regexp -all -line {^violation type:} [read $in]]
    close $in
    return $count
}

read_routed_parasitics $build/5_3_antenna.spef
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set slew_nets [electrical_nets eco_before]
puts [format "routed block before the ECO: setup %.3f ns, hold %.3f ns, %d nets over a slew or capacitance limit" \
    $setup_wns $hold_wns [llength $slew_nets]]

for {set round 1} {$round <= $eco_rounds && ($setup_wns < 0 || $hold_wns < 0 || [llength $slew_nets])} {incr round} {
    set before [net_shapes]
    remove_fillers
    route_over_macros global_route -start_incremental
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
        puts "eco round $round: [size_on_routed_parasitics $eco_setup_margin $reports/eco_${round}_sizing.txt] cells resized on the routed parasitics"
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
    set touched {}
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend touched $net
    }
    puts "eco round $round: [llength $touched] nets touched"
    # the touched nets get guides of their own; every other net keeps its
    # guides and its wires
    global_connect
    route_over_macros global_route -end_incremental -allow_congestion
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/eco_drc_$round.rpt -drc_report_iter_step 1 \
        -droute_end_iter $route_passes -verbose 1
    puts "eco round $round: [router_faults $reports/eco_drc_$round.rpt] router faults after the detailed route"
    if {$antenna_diode_rounds > 0} {
        puts "routed antenna diodes after round $round: [repair_routed_antennas $antenna_diode_rounds eco_${round}_antenna]"
    }

    extract_routed 5_3_eco_$round
    set stage eco_$round
    source flow/timing_summary.tcl
    set setup_wns [sta::worst_slack -max]
    set hold_wns [sta::worst_slack -min]
    set slew_nets [electrical_nets eco_$round]
    puts [format "eco round %d: setup %.3f ns, hold %.3f ns, %d nets over a slew or capacitance limit" \
        $round $setup_wns $hold_wns [llength $slew_nets]]
}

write_db $build/5_3_eco.odb
