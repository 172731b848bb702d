source flow/load.tcl
read_db $build/5_route.odb
source flow/layer_rc.tcl
source flow/route_over_macros.tcl
source flow/clock_taps.tcl
set ::clock_tree_built 1
read_sdc constraints/btu_func.sdc

# scan_en and test_mode stay free in the flow, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_dont_use $repair_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
# the route stage's layer adjustments, so that the guides of the ECO's
# global route leave the detailed router the same room as the route stage's
# (the round of run route-8e had none; its global route ended congested,
# GRT-0115, and its detailed route did not finish)
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-Metal5 $upper_adjustment
close_layers_over_macros
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# rounds of the ECO, and the margins that they repair to. By default there
# is none, and the stage only extracts the routed block: no round's
# detailed route has yet ended clean on the full block. Run route-8e was in
# its pass 20 after 3 h 13 min at 12 threads, and in run route-12e the
# router stalled at 223 to 280 faults from its pass 13 on, shorts of a few
# rerouted nets with the supply straps over the FIFO column. make eco
# ECO_ROUNDS=1 runs one.
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 0}]
set eco_setup_margin 0.1
set eco_hold_margin 0.05

# Timing ECO on the routed block
# The last setup, hold, slew and capacitance misses that extraction shows on
# the routed block are repaired on the extracted parasitics: the resizer reads
# the SPEF of each net that it leaves alone and a placement estimate for each
# net that it edits. The nets that the repair touched lose their wires and the
# detailed router routes them again; the other nets keep their wires.
# Extraction runs in a session of its own (flow/extract.tcl), since in this
# one it would strip the router's minimum-area patches from the database.
proc extract_routed {name} {
    global build
    file mkdir $build/logs
    file delete $build/$name.spef
    write_db $build/$name.odb
    set ::env(EXTRACT_DB) $build/$name.odb
    set ::env(EXTRACT_SPEF) $build/$name.spef
    set failed [catch {exec openroad -no_init -exit flow/extract.tcl >& $build/logs/$name.extract.log} message]
    unset ::env(EXTRACT_DB) ::env(EXTRACT_SPEF)
    file delete $build/$name.odb
    if {$failed || ![file exists $build/$name.spef]} {
        error "extraction of $name failed ($message), see $build/logs/$name.extract.log"
    }
    read_routed_parasitics $build/$name.spef
}

# The resizer refuses parasitics that an edit has made stale (EST-0104, seen
# after remove_fillers), so they are read again after each such edit.
proc read_routed_parasitics {spef} {
    set ::routed_spef $spef
    estimate_parasitics -placement
    read_corner_spef $spef
}

# SRAM clock taps on the routed block
# Each SRAM's clock buffer stands at its macro's clock pins, on a tree net
# chosen at the tree. Where that net runs far, its wire to the buffer costs
# more than the tree's cells do at the fast corner: in run route-7 the cpu
# read FIFO's buffer sat 660 um from its net's driver and led the registers
# by 0.281 ns slow and -0.055 ns fast. A buffer whose lead falls short of a
# limit plus half the tree's margin moves next to that driver, so that the
# long wire hangs on the buffer's output, which drives two clock pins.
proc sram_lead {macro corner} {
    set lead inf
    foreach pin {A_CLK B_CLK} {
        set iterm [[[ord::get_db_block] findInst $macro] findITerm $pin]
        if {[[$iterm getNet] getName] ne "${macro}_clock"} continue
        set lead [expr {min($lead, [mean_clock_arrival clk_core $corner] - [pin_latency [iterm_name $iterm] clk_core $corner])}]
    }
    return $lead
}
proc move_short_sram_taps {} {
    global sram_lead_min_slow sram_lead_min_fast sram_lead_margin
    set block [ord::get_db_block]
    set moved {}
    foreach buffer [$block getInsts] {
        set name [$buffer getName]
        if {![string match *_clock_buf $name]} continue
        set macro [string range $name 0 end-10]
        if {[$block findInst $macro] eq "NULL" || ![[[$block findInst $macro] getMaster] isBlock]} continue
        if {[[[$block findInst $macro] findITerm A_CLK] getNet] eq "NULL"} continue
        if {[[[[$block findInst $macro] findITerm A_CLK] getNet] getName] ne "${macro}_clock"} continue
        set slow [sram_lead $macro slow]
        set fast [sram_lead $macro fast]
        if {$slow >= $sram_lead_min_slow + $sram_lead_margin / 2 && $fast >= $sram_lead_min_fast + $sram_lead_margin / 2} continue
        set input [[$buffer findITerm A] getNet]
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "the clock buffer of $macro has no driver on [$input getName]"
        }
        lassign [$driver getLocation] x y
        $buffer setLocation $x $y
        lappend moved $name
        puts [format "sram clock %s: lead %.3f slow, %.3f fast; buffer moved next to %s" \
            $macro $slow $fast [$driver getName]]
    }
    return $moved
}

# pins, places and masters of every signal net, to find the nets that an
# edit touched (a resized cell's pins have other shapes: kept wires of such a
# net stopped the router with DRT-0206, 'pin not visited')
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

# Antennas of the routed block
# The diodes that go in at global route leave nets that the detailed route
# wires differently: run route-16 ended with 118 nets over the ratio (30 of
# them on the scan flops of the packer's frame-buffer write data), where
# the global route had left 3. A repair of the whole block after the route
# moved cells and left 20,076 router faults (run route-8). Here each gate
# that check_antennas names gets one diode beside it, every other cell is
# locked while the diodes are legalized, and the detailed router joins each
# diode to its net, which keeps its wires. On route-16's block one round left
# 5 of the 118 nets and the second none, with setup at +0.313 ns against
# +0.331. Rerouting those nets from scratch instead needed three rounds
# (6 and 2 nets left after the first two) and took setup to -0.091 ns, on
# detours of rerouted fanout nets.
set antenna_diode_rounds [expr {[info exists ::env(ANTENNA_DIODE_ROUNDS)] ? $::env(ANTENNA_DIODE_ROUNDS) : 3}]

# {net {inst ...}} of the gates with a violated rule in a check_antennas report
proc antenna_faults {report} {
    set found {}
    set net ""
    set pin ""
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {$pin ne "" && [string match *VIOLATED* $line]} {
            set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
            if {!([dict exists $found $net] && $inst in [dict get $found $net])} {
                dict lappend found $net $inst
            }
        }
    }
    close $in
    return $found
}

proc repair_routed_antennas {rounds} {
    global reports fill_cells route_passes
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set report $reports/routed_antenna_$round.rpt
        check_antennas -report_file $report
        set faults [antenna_faults $report]
        set gates 0
        dict for {name insts} $faults {
            incr gates [llength $insts]
        }
        puts "antenna round $round: [dict size $faults] nets, $gates gates over the ratio"
        if {[dict size $faults] == 0} {
            return $count
        }
        remove_fillers
        route_over_macros global_route -start_incremental
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        dict for {name insts} $faults {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "antenna report names net $name, which the block does not have"
            }
            foreach inst_name $insts {
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL"} {
                    error "antenna report names cell $inst_name, which the block does not have"
                }
                set cell [odb::dbInst_create $block $diode routed_antenna_diode_[incr count]]
                $cell setLocation {*}[$inst getLocation]
                $cell setPlacementStatus PLACED
                [$cell findITerm A] connect $net
            }
        }
        # In run route-17 one diode of 107 found no site within 40 um (DPL-0036)
        detailed_placement -max_displacement {500 400}
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose
        route_over_macros global_route -end_incremental -allow_congestion
        detailed_route -output_drc $reports/routed_antenna_drc_$round.rpt \
            -droute_end_iter $route_passes -verbose 1
        filler_placement $fill_cells
        global_connect
    }
    set report $reports/routed_antenna_[expr {$rounds + 1}].rpt
    check_antennas -report_file $report
    puts "antenna rounds done: [dict size [antenna_faults $report]] nets still over the ratio"
    return $count
}
if {$antenna_diode_rounds > 0} {
    puts "routed antenna diodes: [repair_routed_antennas $antenna_diode_rounds]"
}

extract_routed 5_3_eco_before
set stage eco_before
source flow/timing_summary.tcl
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "routed block before the ECO: setup %.3f ns, hold %.3f ns" $setup_wns $hold_wns]

for {set round 1} {$round <= $eco_rounds && ($round == 1 || $setup_wns < 0 || $hold_wns < 0)} {incr round} {
    set before [net_shapes]
    set moved_taps [move_short_sram_taps]
    remove_fillers
    # Antennas on the routed wires get their diodes before the round's
    # detailed route, which takes them along (flow/settings.tcl: an antenna
    # round of its own after a detailed route left 20,076 faults, run route-8).
    if {[check_antennas -report_file $reports/eco_antenna_${round}_before.rpt]} {
        repair_antennas -ratio_margin $antenna_margin
    }
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    read_routed_parasitics $routed_spef
    split_clock_leaves
    set_max_transition $repair_max_transition [current_design]
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    # only new and resized cells move: the others are locked while the
    # new ones are legalized (unlocked, every cell moved by 3 um on average)
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {$name in $moved_taps} continue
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

    # antennas of the rerouted nets, as after detailed routing
    set antenna_round 0
    while {$antenna_round < $antenna_rounds && [check_antennas -report_file $reports/eco_antenna_${round}_$antenna_round.rpt]} {
        incr antenna_round
        remove_fillers
        repair_antennas -ratio_margin $antenna_margin
        filler_placement $fill_cells
        global_connect
        detailed_route -output_drc $reports/eco_drc_${round}_antenna_$antenna_round.rpt \
            -droute_end_iter $route_passes -verbose 1
    }

    extract_routed 5_3_eco_$round
    set stage eco_$round
    source flow/timing_summary.tcl
    set setup_wns [sta::worst_slack -max]
    set hold_wns [sta::worst_slack -min]
    puts [format "eco round %d: setup %.3f ns, hold %.3f ns" $round $setup_wns $hold_wns]
}

write_db $build/5_3_eco.odb
