# procedures of the functional ECO and the commands of its patch

set eco_added {}
set eco_flops {}
set rerouted_nets {}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc eco_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "the patch adds net $name, which exists"
    }
    odb::dbNet_create $block $name
}

# a new cell centred on the place that the patch estimated
proc eco_cell {name master_name x y clock} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for $name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "the patch adds cell $name, which exists"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::eco_added $name
    if {$clock ne ""} {
        lappend ::eco_flops $name $clock
    }
}

proc eco_connect {inst_name pin net_name} {
    set block [ord::get_db_block]
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "cannot connect $inst_name/$pin to $net_name"
    }
    $iterm connect $net
}

# an existing pin moves to another net
proc eco_rewire {inst_name pin net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "the patch rewires $inst_name, which the layout lacks"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    eco_connect $inst_name $pin $net_name
}

proc is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            incr loads
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the clock port behind a pin, through buffers and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 24} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The new flop takes the nearest leaf of its clock gate (or clock port)
# that still has a free sink slot. The tree itself is not changed.
proc attach_clock {flop source} {
    global cts_cluster_size
    set block [ord::get_db_block]
    lassign [split $source :] kind name
    if {$kind eq "cell"} {
        set root [[[$block findInst $name] findITerm GCLK] getNet]
    } else {
        set root [[$block findBTerm $name] getNet]
    }
    set best ""
    set best_distance inf
    foreach leaf [gated_leaves $root] {
        set net [lindex $leaf 0]
        if {[llength [$net getITerms]] - 1 >= $cts_cluster_size} continue
        set driver [net_driver $net]
        set here [distance [centre $driver] [centre $flop]]
        if {$here < $best_distance} {
            set best_distance $here
            set best $net
        }
    }
    if {$best eq ""} {
        error "no free sink slot below $source for [$flop getName]"
    }
    [$flop findITerm CLK] connect $best
    return $best
}

# The new flop goes into the chain of its clock between a flop F and the
# flop G that F's Q feeds on SCD, where that detour is shortest. F is never
# a flop whose D comes from a port, a tie or another clock, because a
# synchronizer's first stage must feed its second stage only.
proc insert_in_chain {flop flops domain} {
    set here [centre $flop]
    set clock [clock_root [[$flop findITerm CLK] getNet]]
    set best ""
    set best_cost inf
    foreach candidate $flops {
        if {$candidate eq $flop || [dict get $domain $candidate] ne $clock} continue
        set q [[$candidate findITerm Q] getNet]
        if {$q eq "NULL"} continue
        set next ""
        foreach iterm [$q getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} continue
        set d [[$candidate findITerm D] getNet]
        if {$d eq "NULL"} continue
        set driver [net_driver $d]
        if {$driver eq "" || [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
        if {[dict exists $domain $driver] && [dict get $domain $driver] ne $clock} continue
        set cost [expr {[distance [centre $candidate] $here] + [distance $here [centre $next]]
                        - [distance [centre $candidate] [centre $next]]}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $candidate $next]
        }
    }
    if {$best eq ""} {
        error "no chain link of $clock for [$flop getName]"
    }
    lassign $best previous next
    [$flop findITerm SCD] connect [[$previous findITerm Q] getNet]
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect [[$flop findITerm Q] getNet]
    return $best
}

# pins, places and masters of every signal net, to find what an edit touched
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] \
                [[$inst getMaster] getName] [$inst getOrient]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# cells, pins and ports of the layout for scripts/eco_patch.py
proc write_listing {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set out [open $path w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_fill* [$master getName]]} continue
        lassign [centre $inst] x y
        lassign [$inst getLocation] origin_x origin_y
        puts $out [join [list I [$inst getName] [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [expr {double($origin_x) / $dbu}] [expr {double($origin_y) / $dbu}] [$inst getOrient]] " "]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            puts $out "P [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
        puts $out "T [$bterm getName] [$bterm getIoType] [$net getName]"
    }
    close $out
}

# {net {inst/pin ...}} of the gates over the ratio in a check_antennas report
proc antenna_faults {report} {
    set found {}
    set net ""
    set pin ""
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {$pin ne "" && [string match *VIOLATED* $line]
                  && !([dict exists $found $net] && $pin in [dict get $found $net])} {
            dict lappend found $net $pin
        }
    }
    close $in
    return $found
}

# {name {location orient master}} of every cell but fill
proc places {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
        dict set found [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $found
}

# A base cell that a repair sized up keeps its place, so a size that
# overlaps a cell which stays locked (a base cell, or an ECO cell placed in
# an earlier round and not resized since) goes back to its master.
# Checked against base cells alone, a sized-up base cell kept its overlap
# with an ECO cell of the previous round, and the legalizer stopped with
# DPL-0033 (run eco-3).
proc fit_resized {{before {}}} {
    global places_before
    set block [ord::get_db_block]
    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places_before $name]} continue
        set master [lindex [dict get $places_before $name] 2]
        if {[[$inst getMaster] getName] ne $master} {
            lappend resized $inst $master
        }
    }
    if {![llength $resized]} {
        return {}
    }
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[dict exists $places_before $name]
            || ([dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName])} {
            lappend cells $inst
        }
    }
    set reverted {}
    foreach {inst master} $resized {
        set box [$inst getBBox]
        set fault ""
        # The size must lie within a row as well: a base inverter sized up
        # at a row's end stopped the legalizer's row check (run eco-6).
        set in_row 0
        foreach row [$block getRows] {
            set span [$row getBBox]
            if {[$span yMin] <= [$box yMin] && [$box yMax] <= [$span yMax]
                && [$span xMin] <= [$box xMin] && [$box xMax] <= [$span xMax]} {
                set in_row 1
                break
            }
        }
        if {!$in_row} {
            set fault "leaves its row"
        }
        foreach other $cells {
            if {$fault ne ""} break
            if {$other eq $inst} continue
            set near [$other getBBox]
            if {[$near xMin] < [$box xMax] && [$box xMin] < [$near xMax] && [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
                set fault "overlaps [$other getName]"
            }
        }
        if {$fault ne ""} {
            puts "[$inst getName]: [[$inst getMaster] getName] $fault, back to $master"
            $inst swapMaster [[ord::get_db] findMaster $master]
            lappend reverted $inst
        }
    }
    return $reverted
}

# Only new cells and ECO cells that a repair resized move: every other cell
# is locked while they are legalized, and placed again afterwards.
proc legalize {{before {}}} {
    global places_before
    fit_resized $before
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $places_before $name] || ([dict exists $before $name] && [dict get $before $name] eq $master)} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {200 100}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# a signature of each routed net's wire, to find the wires that the
# detailed router changed
proc wire_signatures {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set found [$net getName] [list [$wire count] [$wire length]]
        }
    }
    return $found
}

proc masters {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [[$inst getMaster] getName]
    }
    return $found
}

# Base cells on the setup paths that run through an ECO cell and end below
# the margin, worst path first, at most limit cells. The repair may resize
# them in place (their nets stay held, so nothing is buffered there): on
# route-19e's layout the ECO's worst path began at a base flop of drive 1
# with 168 fF on its output (0.98 ns), which no repair could touch, since
# it had no pin on an ECO net.
proc eco_path_cells {margin limit} {
    global places_before
    set found {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin -corner slow] {
        set base {}
        set through_eco 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} continue
            set inst [$pin instance]
            # the database's name, with the brackets escaped as places gives them
            set name [[sta::sta_to_db_inst $inst] getName]
            if {![dict exists $places_before $name]} {
                set through_eco 1
            } elseif {[lsearch -exact $base $name] < 0} {
                lappend base $name
            }
        }
        if {!$through_eco} continue
        foreach name $base {
            if {[dict size $found] >= $limit} {
                return [dict keys $found]
            }
            set inst [[ord::get_db_block] findInst $name]
            if {[[$inst getMaster] isBlock]} continue
            dict set found $name 1
        }
    }
    return [dict keys $found]
}

# Nets over a limit of the kit on extracted parasitics: any pin over its
# capacitance limit, and SRAM inputs over their slew limit. In run route-27
# the detailed route of the ECO left u_prefetch_mot_wr.pending_words[6]_reg/Q
# at 363 fF against 300 fF in every extracted round; the repair below,
# which reads a placement estimate of the nets that it may edit, never saw
# it, and sign-off of btu_eco failed on it. Each such net is repaired on its
# own with every other net and cell held, to margins of 10%; a net that the
# repair leaves as it was gets a buffer beside its driver that drives all
# its loads.
proc limit_fault_nets {report} {
    set block [ord::get_db_block]
    set nets {}
    foreach {check macros_only} {-max_capacitance 0 -max_slew 1} {
        report_check_types $check -violators > $report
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
    }
    return $nets
}
proc repair_limit_faults {report} {
    set block [ord::get_db_block]
    set nets [limit_fault_nets $report]
    if {![llength $nets]} {
        return 0
    }
    set pins_before {}
    set free {}
    foreach net $nets {
        dict set pins_before [$net getName] [llength [$net getITerms]]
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
        if {[llength [$net getITerms]] != [dict get $pins_before [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "net [$net getName] over a limit has no driving cell"
        }
        set dbu [$block getDbUnitsPerMicron]
        lassign [$driver getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_pins [iterm_name $driver]]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name limit_buf -net_name limit_net
        incr buffered
    }
    puts "nets over a limit of the kit: [llength $nets], [expr {[llength $nets] - $buffered}] repaired by the resizer, $buffered buffered beside their driver"
    return [llength $nets]
}

# Repair of the ECO's signal nets
# The resizer may buffer and resize only on the signal nets that the ECO
# touched and those whose wires the detailed router changed: every other
# net, every clock net and every base cell with no pin on such a net is
# held with dont_touch. A held load blocks a buffer in front of it
# (RSZ-3006), so the base cells on those nets stay free. The base cells on
# the ECO's own setup paths may be resized on extracted parasitics
# (eco_path_cells), as many as the cell limit leaves room for, less a
# reserve for the repair's new cells.
proc repair_eco {label} {
    global shapes_before wires_before eco_margins
    set block [ord::get_db_block]
    set before [masters]
    if {$label eq "extracted"} {
        repair_limit_faults $::reports/eco_limit_faults.txt
    }
    set shapes [net_shapes]
    set wires [wire_signatures]
    set held {}
    set free {}
    foreach net [$block getNets] {
        set name [$net getName]
        set wire_before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : ""}]
        set wire [expr {[dict exists $wires $name] ? [dict get $wires $name] : ""}]
        set kept [expr {[dict exists $shapes_before $name] && [dict get $shapes_before $name] eq [dict get $shapes $name]
                        && $wire_before eq $wire}]
        if {$kept || [$net getSigType] in {CLOCK POWER GROUND}} {
            if {![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend held $net
            }
        } else {
            foreach iterm [$net getITerms] {
                dict set free [[$iterm getInst] getName] 1
            }
        }
    }
    lassign [dict get $eco_margins $label] setup_margin hold_margin
    lassign [count_cells] added removed moved resized
    set room [expr {$::cell_limit - [llength $added] - [llength $moved] - [llength $resized] - $::eco_cell_reserve}]
    # only on extracted parasitics, which are the base's own on the held nets
    set path_cells {}
    if {$label eq "extracted"} {
        set path_cells [eco_path_cells $setup_margin [expr {max(0, $room)}]]
    }
    foreach name $path_cells {
        dict set free $name 1
    }
    puts "repair on $label parasitics: [llength $path_cells] base cells on the ECO's setup paths may be resized"
    foreach inst [$block getInsts] {
        if {![dict exists $free [$inst getName]] && ![$inst isDoNotTouch] && [dict exists $::places_before [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    # On extracted parasitics the setup repair sizes and swaps only: its
    # rebuffer move builds each tree from the session's global routes,
    # which the detailed route has left behind, and stopped with RSZ-0074
    # on an ECO net in the second round on route-17e's base (run eco-4).
    set buffering [expr {$label eq "extracted" ? "-skip_buffering" : ""}]
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_pin_swap -skip_buffer_removal {*}$buffering
    # A base cell keeps its place, so a size that does not fit goes back
    # (fit_resized), and the repair runs again with that cell held. In run
    # eco-6 the repair read +0.103 ns on extracted parasitics by sizing up
    # the path's first flop, which overlapped its neighbour. On extracted
    # parasitics the wires' own parasitics are read again after each pass:
    # the resizer estimates every net that it edits from placement, without
    # the routed wire's detours, and in run eco-6 a pass that read +0.103 ns
    # came back at -0.073 ns once extracted.
    for {set pass 1} {1} {incr pass} {
        set reverted [fit_resized $before]
        foreach inst $reverted {
            $inst setDoNotTouch 1
            lappend held $inst
        }
        if {$label eq "extracted"} {
            read_routed_parasitics
        }
        set slack [sta::worst_slack -max]
        puts [format "repair on %s parasitics, pass %d: %d sizes did not fit, setup %.3f ns" $label $pass \
            [llength $reverted] $slack]
        if {$pass == 4 || (![llength $reverted] && ($label ne "extracted" || $slack >= $setup_margin))} break
        repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_pin_swap -skip_buffer_removal {*}$buffering
    }
    if {$hold_margin ne ""} {
        repair_timing -hold -hold_margin $hold_margin
    }
    foreach object $held {
        $object setDoNotTouch 0
    }
    puts [format "repair on %s parasitics: setup %.3f ns, hold %.3f ns" $label [sta::worst_slack -max] [sta::worst_slack -min]]
    return $before
}

# cells added, removed, moved and resized against the base layout
proc count_cells {} {
    global places_before
    set places_after [places]
    set added {}
    set moved {}
    set resized {}
    dict for {name place} $places_after {
        if {![dict exists $places_before $name]} {
            lappend added $name
            continue
        }
        set old [dict get $places_before $name]
        if {[lrange $old 0 1] ne [lrange $place 0 1]} {
            lappend moved $name
        } elseif {[lindex $old 2] ne [lindex $place 2]} {
            lappend resized $name
        }
    }
    set removed {}
    dict for {name place} $places_before {
        if {![dict exists $places_after $name]} {
            lappend removed $name
        }
    }
    return [list [lsort $added] [lsort $removed] [lsort $moved] [lsort $resized]]
}

proc check_limit {stage} {
    global cell_limit
    lassign [count_cells] added removed moved resized
    set count [expr {[llength $added] + [llength $moved] + [llength $resized]}]
    puts [format "cells after %s: %d added, %d moved, %d resized, %d removed" $stage [llength $added] \
        [llength $moved] [llength $resized] [llength $removed]]
    if {[llength $removed] || [llength $moved]} {
        error "the ECO moved or removed cells of the base layout, such as [lindex [concat $removed $moved] 0]"
    }
    if {$count > $cell_limit} {
        error "the ECO adds, moves or resizes $count cells, over the limit of $cell_limit"
    }
}

# signal nets whose pins, places or masters differ from a snapshot
proc changed_nets {snapshot} {
    set names {}
    dict for {name pins} [net_shapes] {
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $pins} continue
        lappend names $name
    }
    return $names
}

# Nets changed since the last route lose their wires. A net with a load
# joins the rerouted nets; an output that the patch left with no load is
# not routed again.
proc unroute_touched {} {
    global shapes_routed rerouted_nets
    set block [ord::get_db_block]
    set names [changed_nets $shapes_routed]
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            dict set rerouted_nets $name 1
        }
    }
    set shapes_routed [net_shapes]
    return $names
}

# Detailed route of the unrouted nets, with antenna rounds
# The base layout keeps its own antenna faults, and a repair of the whole
# block would reroute nets that the ECO does not touch. A rerouted net with
# a fault gets a diode beside each gate that the check names, and is routed
# again. So does an untouched net with a fault that the base layout lacks,
# because the detailed router also moves the wires of a rerouted net's
# neighbours (six such nets broke the rule in run eco-1).
proc detail_route_eco {round} {
    global reports route_passes fill_cells rerouted_nets diode_count base_antenna_nets
    set block [ord::get_db_block]
    set_thread_count $::env(THREADS)
    set drc_report $reports/eco_functional_drc_$round.rpt
    detailed_route -output_drc $drc_report -droute_end_iter $route_passes -verbose 1
    filler_placement $fill_cells
    global_connect
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    for {set antenna_round 1} {$antenna_round <= 3} {incr antenna_round} {
        set report $reports/eco_functional_antenna_${round}_$antenna_round.rpt
        check_antennas -report_file $report
        set faulty {}
        dict for {name pins} [antenna_faults $report] {
            if {[dict exists $rerouted_nets $name] || $name ni $base_antenna_nets} {
                dict set faulty $name $pins
            }
        }
        puts "antenna round $antenna_round: [dict size $faulty] nets with faults of the ECO"
        if {[dict size $faulty] == 0} break
        remove_fillers
        route_over_macros global_route -start_incremental
        set before [masters]
        dict for {name pins} $faulty {
            set net [$block findNet $name]
            foreach pin $pins {
                set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
                set cell [odb::dbInst_create $block $diode eco_diode_[incr diode_count]]
                $cell setLocation {*}[$inst getLocation]
                $cell setPlacementStatus PLACED
                [$cell findITerm A] connect $net
            }
        }
        legalize $before
        check_limit "antenna round $antenna_round"
        unroute_touched
        route_over_macros global_route -end_incremental -allow_congestion
        set drc_report $reports/eco_functional_drc_${round}_$antenna_round.rpt
        detailed_route -output_drc $drc_report -droute_end_iter $route_passes -verbose 1
        filler_placement $fill_cells
        global_connect
    }
    set in [open $drc_report]
    puts "detailed route: [regexp -all -line {^\s*violation type:} [read $in]] violations in $drc_report"
    close $in
}

# Extraction runs in a session of its own (flow/extract.tcl), because in
# this one it would strip the router's minimum-area patches from the
# database that the stage goes on to write.
proc extract_routed {path} {
    global build
    file delete $path.spef
    write_db $path.odb
    set ::env(EXTRACT_DB) $path.odb
    set ::env(EXTRACT_SPEF) $path.spef
    set failed [catch {exec openroad -no_init -exit flow/extract.tcl >& $path.extract.log} message]
    unset ::env(EXTRACT_DB) ::env(EXTRACT_SPEF)
    file delete $path.odb
    if {$failed || ![file exists $path.spef]} {
        error "extraction of $path.odb failed ($message), see $path.extract.log"
    }
    set ::routed_spef $path.spef
    read_routed_parasitics
}

# The resizer refuses parasitics that an edit has made stale (EST-0104),
# so they are read again before each repair.
proc read_routed_parasitics {} {
    estimate_parasitics -placement
    read_corner_spef $::routed_spef
}

# Parasitics of the untouched nets from the base layout's extraction
# The repairs on placement estimates and on global routes estimated every
# net, the base's own too. On route-19's base the repair on global routes
# read +0.813 ns, and the first extraction -0.123 ns on a packer path whose
# base part runs round frame buffer 0 (run eco-5). Each net that the ECO has
# not touched, with the pins and wire it had in the base layout, now takes
# its extracted parasitics from the base's SPEF, and only the touched nets
# are estimated: the estimate is made first, and a copy of the base SPEF
# without the touched nets' sections is read over it.
proc read_base_parasitics {} {
    global shapes_before wires_before base work
    set shapes [net_shapes]
    set wires [wire_signatures]
    set touched {}
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        set wire_before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : ""}]
        set wire [expr {[dict exists $wires $name] ? [dict get $wires $name] : ""}]
        set kept [expr {[dict exists $shapes_before $name] && [dict get $shapes_before $name] eq [dict get $shapes $name]
                        && $wire_before eq $wire}]
        if {!$kept} {
            dict set touched [string map {\\ ""} $name] 1
        }
    }
    set in [open $base/6_final.spef]
    set out [open $work/base_untouched.spef w]
    set numbers {}
    set dropped 0
    set skip 0
    while {[gets $in line] >= 0} {
        if {[string index $line 0] eq "*"} {
            if {[regexp {^\*D_NET (\*\d+|\S+) } $line -> key]} {
                set name [expr {[dict exists $numbers $key] ? [dict get $numbers $key] : [string map {\\ ""} $key]}]
                set skip [dict exists $touched $name]
                incr dropped $skip
            } elseif {[regexp {^(\*\d+) (\S+)$} $line -> key name]} {
                dict set numbers $key [string map {\\ ""} $name]
            }
        }
        if {!$skip} {
            puts $out $line
        }
        if {$skip && $line eq "*END"} {
            set skip 0
        }
    }
    close $in
    close $out
    read_corner_spef $work/base_untouched.spef
    puts "base parasitics: [dict size $touched] nets touched, $dropped of their sections left out of the base SPEF"
}
