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
