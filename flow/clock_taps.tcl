proc pin_latency {pin clock corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set latencies [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $latencies $clock $corner]} {
        error "no $clock arrival at $pin at the $corner corner"
    }
    return [expr {[dict get $latencies $clock $corner] * 1e9}]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sink_centre {net} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        incr count
    }
    return [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
}

proc new_buffer {name driver_net load_net x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::sram_clock_buffer]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm X] connect $load_net
    return $buffer
}

# a buffer from a tree net to a new net of sram clock pins, at their centre
proc tap_buffer {tree_net tap_net name} {
    lassign [sink_centre $tap_net] x y
    return [new_buffer $name $tree_net $tap_net $x $y]
}

# one buffer between a clock root and every load but the sram taps
proc delay_root {root_net name} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match *_sram_buf [[$iterm getInst] getName]]} continue
        lappend loads $iterm
    }
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
    }
    lassign [sink_centre $delayed] x y
    new_buffer $name $root_net $delayed $x $y
}

# {net arrival load_places} for every net of a clock's ungated tree
proc tree_net_arrivals {clock} {
    set block [ord::get_db_block]
    set found {}
    set pending [list [$block findNet $clock]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set places {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend places [lrange [$iterm getAvgXY] 1 2]
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lappend found [list $net [pin_latency [iterm_name $iterm] $clock slow] $places]
        }
    }
    return $found
}

# the tree net nearest the target arrival, a millimetre from its nearest
# load counting as 2 ns
proc best_tap {candidates used target x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    set best_cost inf
    foreach candidate $candidates {
        lassign $candidate net arrival places
        set name [$net getName]
        set loads [expr {[llength $places] + ([dict exists $used $name] ? [dict get $used $name] : 0)}]
        if {$loads >= $::cts_cluster_size} continue
        set distance inf
        foreach place $places {
            lassign $place load_x load_y
            set distance [expr {min($distance, (abs($load_x - $x) + abs($load_y - $y)) / 1000.0 / $dbu)}]
        }
        set cost [expr {abs($arrival - $target) + 2.0 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    if {$best eq ""} {
        error "no tree net with a free slot near the target arrival $target ns"
    }
    return $best
}

# {leaf_net sinks} for every leaf below a gated clock net
proc gated_leaves {gated} {
    set found {}
    set pending [list $gated]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                if {[[$inst findITerm X] getNet] ne "NULL"} {
                    lappend pending [[$inst findITerm X] getNet]
                }
            } else {
                incr sinks
            }
        }
        if {$sinks > 0} {
            lappend found [list $net $sinks]
        }
    }
    return $found
}

proc free_slots {gated} {
    set free 0
    foreach leaf [gated_leaves $gated] {
        lassign $leaf net sinks
        set loads [expr {[llength [$net getITerms]] - 1}]
        incr free [expr {max(0, $::cts_cluster_size - $loads)}]
    }
    return $free
}

# a second leaf beside the fullest one, taking half of its sinks
proc split_leaf {gated name} {
    set fullest ""
    set most 0
    foreach leaf [gated_leaves $gated] {
        lassign $leaf net sinks
        if {$sinks > $most} {
            set most $sinks
            set fullest $net
        }
    }
    set driver ""
    foreach iterm [$fullest getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set parent [[$driver findITerm [expr {[string match *slgcp* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
    if {[string match *slgcp* [[$driver getMaster] getName]]} {
        set parent $fullest
    }
    set block [ord::get_db_block]
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    set moved 0
    foreach iterm [$fullest getITerms] {
        if {![$iterm isInputSignal] || $moved >= $most / 2} continue
        $iterm disconnect
        $iterm connect $leaf
        incr moved
    }
    lassign [sink_centre $leaf] x y
    set master [[ord::get_db] findMaster [lindex $::cts_buffers 0]]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $leaf
}

# Clock leaves that reach far
# A few leaves of the gated settings and status trees and of clk_reg span
# several hundred micrometres (a leaf of the settings clock 267 x 759 um),
# and their far clock pins saw up to 441 ps of slew at the typical corner in
# run route-7, where the specification allows 150. Each sink group of such a
# leaf that lies farther than a cluster radius from the leaf's driver gets a
# buffer of its own at its centre, driven from the leaf. The tree stage
# splits on placement estimates, the timing ECO again on extracted wires.
proc split_clock_leaves {} {
    global clock_pin_slew_limit clock_split_radius cts_buffers
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max_rise] > $clock_pin_slew_limit} {
            set net [get_nets -of_objects $pin]
            if {[get_full_name $net] ni [lmap known $nets { get_full_name $known }]} {
                lappend nets $net
            }
        }
    }
    set added 0
    foreach sta_net $nets {
        set driver ""
        set sinks {}
        foreach pin [get_pins -of_objects $sta_net] {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            if {[get_property $pin direction] eq "output"} {
                set driver [list $x $y]
            } else {
                lappend sinks [list $pin $x $y]
            }
        }
        if {$driver eq ""} {
            error "clock leaf [get_full_name $sta_net] has no driver"
        }
        lassign $driver driver_x driver_y
        set radius [expr {$clock_split_radius * $dbu}]
        set left $sinks
        set group_index 0
        while {[llength $left]} {
            # the sink farthest from the driver and those within the radius of it
            set seed [lindex [lsort -real -decreasing -index 3 [lmap sink $left {
                lassign $sink pin x y
                list $pin $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            }]] 0]
            lassign $seed seed_pin seed_x seed_y
            set group {}
            set rest {}
            foreach sink $left {
                lassign $sink pin x y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
                    lappend group $sink
                } else {
                    lappend rest $sink
                }
            }
            set left $rest
            set nearest inf
            set sum_x 0.0
            set sum_y 0.0
            foreach sink $group {
                lassign $sink pin x y
                set nearest [expr {min($nearest, abs($x - $driver_x) + abs($y - $driver_y))}]
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            if {$nearest <= $radius} continue
            set x [expr {$sum_x / [llength $group] / $dbu}]
            set y [expr {$sum_y / [llength $group] / $dbu}]
            incr group_index
            insert_buffer -buffer_cell [lindex $cts_buffers end] -net $sta_net \
                -load_pins [lmap sink $group { lindex $sink 0 }] -location [list $x $y] \
                -buffer_name clkleaf_split_buf -net_name clkleaf_split_net
            incr added
        }
    }
    foreach net [$block getNets] {
        if {[string match clkleaf_split_net* [$net getName]]} {
            $net setSigType CLOCK
        }
    }
    puts "clock leaves over [format %.3f $clock_pin_slew_limit] ns of clock-pin slew: [llength $nets], $added buffers added"
    return $added
}

# Registers on port paths
# Sign-off holds every register on a port path within 0.5 ns (0.6 ns for
# clk_reg) of its clock's mean register arrival at every corner. Run
# route-17e read 0.628 ns at the slow corner: the 54 port registers of the
# cpu capture unit's channel 1 sat behind a clock gate whose branch the
# builder had balanced with one buffer (route-16's tree had eleven). The
# tree stage measures these registers and delays a branch whose port
# registers are all early.
#
# {clock_pin_name ...} of the registers that a data port reaches or that
# reach an output port through logic, for one clock. Clock, reset, scan
# enable and test mode ports are left out: they reach every register.
proc port_register_pins {clock} {
    set block [ord::get_db_block]
    set registers {}
    set seen {}
    # forward from the data inputs through logic to register inputs
    set pending {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match clk_* $name] || [string match rst_* $name] || $name in {scan_en test_mode}} continue
        if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
            lappend pending [$bterm getNet]
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match *lgcp* [$master getName]]} continue
            if {[$inst findITerm CLK] ne "NULL"} {
                if {[[$iterm getMTerm] getName] ni {CLK RESET_B SCE}} {
                    dict set registers [$inst getName] 1
                }
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        }
    }
    # backward from the outputs through logic to register outputs
    set seen {}
    set pending {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
            lappend pending [$bterm getNet]
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match *lgcp* [$master getName]]} continue
            if {[$inst findITerm CLK] ne "NULL"} {
                dict set registers [$inst getName] 1
                continue
            }
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] ni {POWER GROUND}} {
                    lappend pending [$in getNet]
                }
            }
        }
    }
    set pins {}
    foreach name [dict keys $registers] {
        set pin_name "$name/CLK"
        if {[catch {pin_latency $pin_name $clock slow}]} continue
        lappend pins $pin_name
    }
    return $pins
}

# The clock input of the highest cell above a register whose port
# registers are all in the given set: a clock gate, a tree buffer or the
# register itself.
proc clock_driver_input {iterm} {
    set net [$iterm getNet]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match *lgcp* $master]} {
                return [$inst findITerm CLK]
            }
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                return [$inst findITerm A]
            }
        }
    }
    return NULL
}

proc port_registers_below {iterm port_set} {
    # port registers reached from a clock input pin, through buffers and gates
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $port_set "$name/CLK"] && ![string match *lgcp* [[$inst getMaster] getName]]} {
        return [list "$name/CLK"]
    }
    set output [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
    set out [$inst findITerm $output]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        return {}
    }
    set found {}
    foreach pin [[$out getNet] getITerms] {
        if {![$pin isInputSignal]} continue
        set master [[$pin getInst] getMaster]
        if {[$master isBlock]} continue
        if {[string match *lgcp* [$master getName]] && [[$pin getMTerm] getName] ne "CLK"} continue
        lappend found {*}[port_registers_below $pin $port_set]
    }
    return $found
}

# The net at the top of a register's branch: the clock gate's output
# above it, or the clock port's net.
proc clock_domain_net {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

# {net arrival load_places} for every buffered net below a domain net that
# a register may join: no SRAM tap and no net inside a latency chain.
proc register_tap_nets {root clock} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set places {}
        set macro 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend places [lrange [$iterm getAvgXY] 1 2]
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                set macro 1
            }
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
        if {$macro || [string match delaynet_* [$net getName]] || [string match *_sram* [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lappend found [list $net [pin_latency [iterm_name $iterm] $clock slow] $places]
        }
    }
    return $found
}

# Holds the port registers of a clock within the target of the mean at the
# slow corner, a round at a time. An early branch, whose port registers are
# all early, gets a buffer at its top clock input. A late branch, whose port
# registers are all late, has its top clock input (a clock gate's, a tree
# buffer's or the register's own) moved to an earlier net of the branch
# above it (below the same clock gate, or below none), by the lateness of
# its least late port register, chosen like an SRAM tap by arrival and by
# distance, with a free fanout slot. A round of moves that leaves the worst
# register further from the mean is taken back, and no late branch moves
# after it.
# In run route-22 the tree stage balanced only early registers and left 110
# late ones, the latest 0.573 ns after the mean: a leaf split had hung the
# two first-stage flops of the packer's synchronizer from clk_mac 620 um
# from their tree buffer, and sign-off read 0.589 ns of port skew. A first
# form of the move, on the flops one at a time, hung six flops of the dsp
# capture unit's late gated branch on the gate's own output, slowed the
# whole branch and left it 0.930 ns after the mean (stopped trial, run
# route-26).
proc balance_port_registers {clock target} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pins [port_register_pins $clock]
    set port_set {}
    foreach pin $pins {
        dict set port_set $pin 1
    }
    set added 0
    set moved 0
    set tried {}
    set moves {}
    set late_allowed 1
    set last_spread inf
    for {set round 1} {$round <= 16} {incr round} {
        set mean [mean_clock_arrival $clock slow]
        set early {}
        set late {}
        set spread 0.0
        foreach pin $pins {
            set arrival [pin_latency $pin $clock slow]
            set spread [expr {max($spread, abs($arrival - $mean))}]
            if {$arrival < $mean - $target} {
                dict set early $pin $arrival
            } elseif {$arrival > $mean + $target} {
                dict set late $pin $arrival
            }
        }
        puts [format "port registers of %s, round %d: %d, worst %.3f ns from the mean %.3f ns at the slow corner, %d early and %d late against %.3f ns" \
            $clock $round [llength $pins] $spread $mean [dict size $early] [dict size $late] $target]
        if {[llength $moves] && $spread > $last_spread + 0.005} {
            foreach move $moves {
                lassign $move iterm old
                $iterm disconnect
                $iterm connect $old
                incr moved -1
            }
            puts [format "port registers of %s: the late moves of the last round left the worst register %.3f ns from the mean, against %.3f before; taken back" \
                $clock $spread $last_spread]
            set moves {}
            set late_allowed 0
            estimate_parasitics -placement
            continue
        }
        set moves {}
        set last_spread $spread
        if {[dict size $early] == 0 && ([dict size $late] == 0 || !$late_allowed)} break
        # the highest clock input above each early (late) register whose
        # port registers are all early (late)
        set chosen {}
        set chosen_late {}
        foreach kind {early late} {
            set group [set $kind]
            if {$kind eq "late" && !$late_allowed} continue
            dict for {pin arrival} $group {
                set inst [$block findInst [file dirname $pin]]
                set iterm [$inst findITerm CLK]
                set best $iterm
                while {1} {
                    set up [clock_driver_input $best]
                    if {$up eq "NULL"} break
                    set below [port_registers_below $up $port_set]
                    set all_in 1
                    foreach other $below {
                        if {![dict exists $group $other]} {
                            set all_in 0
                            break
                        }
                    }
                    if {!$all_in} break
                    set best $up
                }
                if {$kind eq "early"} {
                    dict set chosen [iterm_name $best] $best
                } else {
                    dict set chosen_late [iterm_name $best] $best
                }
            }
        }
        dict for {name iterm} $chosen {
            set net [get_nets -of_objects [get_pins $name]]
            lassign [$iterm getAvgXY] found x y
            insert_buffer -buffer_cell [lindex $::cts_buffers end] -net $net -load_pins [get_pins $name] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name port_balance_buf -net_name port_balance_net
            incr added
        }
        foreach net [$block getNets] {
            if {[string match port_balance_net* [$net getName]]} {
                $net setSigType CLOCK
            }
        }
        set used {}
        dict for {name iterm} $chosen_late {
            set shift inf
            foreach other [port_registers_below $iterm $port_set] {
                set shift [expr {min($shift, [dict get $late $other] - $mean)}]
            }
            set old [$iterm getNet]
            set old_arrival [pin_latency $name $clock slow]
            dict lappend tried $name [$old getName]
            set candidates {}
            foreach candidate [register_tap_nets [clock_domain_net $iterm] $clock] {
                if {[[lindex $candidate 0] getName] in [dict get $tried $name]} continue
                if {[lindex $candidate 1] > $old_arrival - 0.05} continue
                lappend candidates $candidate
            }
            if {[llength $candidates] == 0} {
                puts [format "late clock input %s: %.3f ns after the mean, no earlier net of its branch" $name $shift]
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {[catch {best_tap $candidates $used [expr {$old_arrival - $shift}] $x $y} best]} {
                puts "late clock input $name: $best"
                continue
            }
            dict incr used [$best getName]
            $iterm disconnect
            $iterm connect $best
            lappend moves [list $iterm $old]
            puts [format "late clock input %s: %.3f ns after the mean, moved from %s to %s" \
                $name $shift [$old getName] [$best getName]]
            incr moved
        }
        if {[dict size $chosen] == 0 && [llength $moves] == 0} break
        estimate_parasitics -placement
    }
    puts "port balance buffers for $clock: $added, late clock inputs moved: $moved"
    return $added
}

# Tree latency buffers
# The tree builder delays the branches that arrive early (the ungated
# branches against those behind clock gates, and the trees of small
# clocks) with chains of its root buffer: run route-20 had 146
# sg13g2_buf_16 cells in such chains (120 on clk_core, 26 on clk_reg), 2.81 mW
# on the workload run. Inside a chain each cell drives one other cell's
# input, so the delay needs no drive: each chain is rebuilt from cells of
# $cts_delay_cell, with a last cell of the smallest tree buffer size whose
# slew at the chain's loads stays within $cts_delay_slew at the slow corner,
# and with as many cells as give the old chain's delay at the slow corner,
# from its input to its first load, within half a cell's delay.
proc delay_chains {} {
    set block [ord::get_db_block]
    set chains {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        # a chain starts where the driver is no delay buffer, or is one
        # with other loads as well
        set input [[$inst findITerm A] getNet]
        set loads 0
        set driven_by_delay 0
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
                set driven_by_delay 1
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driven_by_delay && $loads == 1} continue
        set chain [list $inst]
        while {1} {
            set out [[lindex $chain end] findITerm X]
            set loads {}
            foreach iterm [[$out getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] == 1 && [string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} {
                lappend chain [[lindex $loads 0] getInst]
            } else {
                break
            }
        }
        lappend chains $chain
    }
    return $chains
}

# the clock port above a chain, through buffers and clock gates
proc delay_chain_clock {chain} {
    set net [[[lindex $chain 0] findITerm A] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} {
            return $driver
        }
        if {$kind ne "inst"} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    error "no clock port above [[lindex $chain 0] getName]"
}

# input pin of the chain and one pin that its last cell drives
proc delay_chain_pins {chain} {
    set input [iterm_name [[lindex $chain 0] findITerm A]]
    set load ""
    foreach iterm [[[[lindex $chain end] findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set load [iterm_name $iterm]
            break
        }
    }
    return [list $input $load]
}

proc delay_chain_delay {chain corner} {
    lassign [delay_chain_pins $chain] input load
    set clock [delay_chain_clock $chain]
    return [expr {[pin_latency $load $clock $corner] - [pin_latency $input $clock $corner]}]
}

proc delay_chain_slew {chain} {
    lassign [delay_chain_pins $chain] input load
    return [get_property [get_pins $load] slew_max_rise]
}

# one more cell at the start of a chain, or one less
proc delay_chain_add {chain name} {
    set block [ord::get_db_block]
    set first [lindex $chain 0]
    set input [[$first findITerm A] getNet]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::cts_delay_cell] $name]
    lassign [$first getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$first findITerm A] disconnect
    [$first findITerm A] connect $net
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect $net
    return [concat [list $cell] $chain]
}

proc delay_chain_drop {chain} {
    set first [lindex $chain 0]
    set input [[$first findITerm A] getNet]
    set output [[$first findITerm X] getNet]
    set next [[lindex $chain 1] findITerm A]
    $next disconnect
    odb::dbInst_destroy $first
    odb::dbNet_destroy $output
    $next connect $input
    return [lrange $chain 1 end]
}

proc rebuild_delay_chains {report} {
    global cts_delay_cell cts_delay_slew cts_buffers cts_root_buffer
    set chains [delay_chains]
    set out [open $report w]
    puts $out [format "%-28s %-8s %5s %5s %8s %8s %8s %8s %-14s" chain clock cells new "slow ns" "new" "fast ns" "new" "last cell"]
    if {[llength $chains] == 0} {
        puts $out "no delay chains"
        close $out
        return
    }
    set lengths [lmap chain $chains { llength $chain }]
    estimate_parasitics -placement
    set target {}
    foreach chain $chains {
        lappend target [list [delay_chain_delay $chain slow] [delay_chain_delay $chain fast]]
    }
    set sizes [concat $cts_buffers [list $cts_root_buffer]]
    set db [ord::get_db]
    set last_size {}
    set index 0
    foreach chain $chains {
        foreach cell [lrange $chain 0 end-1] {
            $cell swapMaster [$db findMaster $cts_delay_cell]
        }
        [lindex $chain end] swapMaster [$db findMaster [lindex $sizes 0]]
        lappend last_size 0
    }
    # the last cell, upsized until the slew at its loads is within the limit
    for {set round 0} {$round < [llength $sizes]} {incr round} {
        estimate_parasitics -placement
        set changed 0
        for {set index 0} {$index < [llength $chains]} {incr index} {
            set chain [lindex $chains $index]
            set size [lindex $last_size $index]
            if {[delay_chain_slew $chain] > $cts_delay_slew && $size < [llength $sizes] - 1} {
                incr size
                lset last_size $index $size
                [lindex $chain end] swapMaster [$db findMaster [lindex $sizes $size]]
                incr changed
            }
        }
        if {$changed == 0} break
    }
    # cells added or dropped at the start of each chain until its slow delay
    # is within half a cell of the old one
    set added 0
    for {set round 0} {$round < 6} {incr round} {
        estimate_parasitics -placement
        set changed 0
        for {set index 0} {$index < [llength $chains]} {incr index} {
            set chain [lindex $chains $index]
            set want [lindex $target $index 0]
            set have [delay_chain_delay $chain slow]
            set stage [expr {[llength $chain] > 1 ? ([pin_latency [iterm_name [[lindex $chain end] findITerm A]] [delay_chain_clock $chain] slow] \
                - [pin_latency [iterm_name [[lindex $chain 0] findITerm A]] [delay_chain_clock $chain] slow]) / ([llength $chain] - 1) : 0.1}]
            set stage [expr {max($stage, 0.02)}]
            set step [expr {round(($want - $have) / $stage)}]
            if {$step > 0} {
                for {set i 0} {$i < $step} {incr i} {
                    set chain [delay_chain_add $chain clkdelay_[incr added]]
                }
                incr changed
            } elseif {$step < 0} {
                for {set i 0} {$i < -$step && [llength $chain] > 1} {incr i} {
                    set chain [delay_chain_drop $chain]
                }
                incr changed
            }
            lset chains $index $chain
        }
        if {$changed == 0} break
    }
    detailed_placement -max_displacement {500 400}
    estimate_parasitics -placement
    set cells_before 0
    set cells_after 0
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set chain [lindex $chains $index]
        lassign [lindex $target $index] slow fast
        set old [lindex $lengths $index]
        incr cells_before $old
        incr cells_after [llength $chain]
        puts $out [format "%-28s %-8s %5d %5d %8.3f %8.3f %8.3f %8.3f %-14s" [[lindex $chain end] getName] \
            [delay_chain_clock $chain] $old [llength $chain] $slow [delay_chain_delay $chain slow] \
            $fast [delay_chain_delay $chain fast] [[[lindex $chain end] getMaster] getName]]
    }
    puts $out "chains [llength $chains], cells $cells_before before, $cells_after after"
    close $out
    puts [exec cat $report]
}

# Cells of a latency chain are sized for one load. A later tap (an SRAM
# clock buffer, a leaf split, a port balancing buffer) can hang a long wire
# on a chain net: in a trial on the rebuilt chains a `sg13g2_buf_2` drove
# 0.187 pF with 0.595 ns of slew at the slow corner, 0.35 ns late. Each chain
# cell whose output slew is over $cts_delay_slew at the slow corner is sized
# up, one size a round. Returns the number of cells sized.
proc size_loaded_chain_cells {} {
    global cts_delay_cell cts_delay_slew cts_buffers
    set sizes [lsort -unique [concat [list $cts_delay_cell] $cts_buffers]]
    set sizes [lsort -command {apply {{a b} {expr {[regsub {.*_} $a ""] - [regsub {.*_} $b ""]}}}} $sizes]
    set db [ord::get_db]
    set total 0
    for {set round 0} {$round < [llength $sizes]} {incr round} {
        set sized 0
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {![string match delaybuf_* $name] && ![string match clkdelay_* $name]} continue
            set pin [get_pins [iterm_name [$inst findITerm X]]]
            if {[get_property $pin slew_max_rise] <= $cts_delay_slew} continue
            set index [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {$index < 0 || $index >= [llength $sizes] - 1} continue
            $inst swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
            incr sized
        }
        incr total $sized
        if {$sized == 0} break
        estimate_parasitics -placement
    }
    puts "latency chain cells sized up for their loads: $total"
    return $total
}
