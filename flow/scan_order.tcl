# Scan chains in clock-leaf order, after the tree
#
# The chains are stitched by location after global placement, before any
# clock tree exists (flow/scan_stitch.tcl), so neighbours in a chain can
# hang on different leaves and behind different clock gates. In shift mode
# each link whose capturing flop takes its clock later than the launching
# one needs hold delay: run route-20 had 1,002 hold buffers on scan inputs.
# Here each chain keeps its flops, its head and its tail (the port
# registers of scan_in and scan_out, which the port balancing has already
# measured), and its interior is ordered anew: leaf by leaf, the leaves in
# nearest-neighbour order from the head, with a penalty on stepping to a
# leaf whose clock arrives later at the fast corner, and the flops of one
# leaf in nearest-neighbour order. A flop whose Q drives the D of the next
# flop in the old chain stays right in front of it, which keeps each
# synchronizer's first stage in front of its second.
#
# Procedures only; the tree stage calls order_scan_chains.

source flow/scan_common.tcl

# leaf-order cost: micrometres per picosecond of later capture clock
# beyond the allowance, and the cost of leaving a leaf
set scan_order_skew_allowance 0.03
set scan_order_skew_weight 3.0
set scan_order_leaf_change 40.0

proc scan_is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# scan inputs (SCD pins) and scan_out ports reached from a net through buffers
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list scd $iterm]
            } elseif {[scan_is_buffer $inst]} {
                set out [$inst findITerm X]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        }
    }
    return $found
}

# the flops of chain index, head first, traced from scan_in to scan_out
proc trace_scan_chain {index} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    set chain {}
    set seen {}
    while {1} {
        set loads [scan_loads $net]
        set scd [lsearch -all -inline -index 0 $loads scd]
        set ports [lmap entry [lsearch -all -inline -index 0 $loads port] { [lindex $entry 1] getName }]
        if {[llength $scd] == 0 && [$scan_out getName] in $ports} {
            return $chain
        }
        if {[llength $scd] != 1} {
            error "scan chain $index: [llength $scd] scan inputs after [llength $chain] flops"
        }
        set flop [[lindex $scd 0 1] getInst]
        if {[dict exists $seen [$flop getName]]} {
            error "scan chain $index: a loop at [$flop getName]"
        }
        dict set seen [$flop getName] 1
        lappend chain $flop
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            error "scan chain $index: [$flop getName] has no Q net"
        }
    }
}

proc scan_place {flop} {
    lassign [[$flop findITerm CLK] getAvgXY] found x y
    return [list $x $y]
}

proc scan_distance {a b} {
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

# measures of one order: leaf changes, links with a capture clock later
# than the allowance at the fast corner, and the links' length in um
proc scan_order_measures {chain leaf_of arrival place_of} {
    set changes 0
    set late 0
    set length 0.0
    for {set i 1} {$i < [llength $chain]} {incr i} {
        set a [lindex $chain [expr {$i - 1}]]
        set b [lindex $chain $i]
        set leaf_a [dict get $leaf_of $a]
        set leaf_b [dict get $leaf_of $b]
        if {$leaf_a ne $leaf_b} {
            incr changes
        }
        if {[dict get $arrival $leaf_b] - [dict get $arrival $leaf_a] > $::scan_order_skew_allowance} {
            incr late
        }
        set length [expr {$length + [scan_distance [dict get $place_of $a] [dict get $place_of $b]]}]
    }
    return [list $changes $late $length]
}

# the new order of one chain, head and tail kept; place_of gives each
# flop's clock pin position
proc scan_leaf_order {chain leaf_of arrival place_of} {
    # units: runs of flops where each Q drives the next one's D
    set units {}
    set unit [list [lindex $chain 0]]
    for {set i 1} {$i < [llength $chain]} {incr i} {
        set a [lindex $chain [expr {$i - 1}]]
        set b [lindex $chain $i]
        set bound 0
        foreach iterm [[[$a findITerm Q] getNet] getITerms] {
            if {[$iterm getInst] eq $b && [[$iterm getMTerm] getName] eq "D"} {
                set bound 1
            }
        }
        if {$bound} {
            lappend unit $b
        } else {
            lappend units $unit
            set unit [list $b]
        }
    }
    lappend units $unit
    set first [lindex $units 0]
    set last [lindex $units end]
    if {[llength $units] < 3} {
        return $chain
    }
    # the interior units by the leaf of their first flop, and each leaf's centre
    set groups {}
    foreach unit [lrange $units 1 end-1] {
        dict lappend groups [dict get $leaf_of [lindex $unit 0]] $unit
    }
    set centre {}
    dict for {leaf members} $groups {
        set x 0.0
        set y 0.0
        foreach unit $members {
            lassign [dict get $place_of [lindex $unit 0]] ux uy
            set x [expr {$x + $ux}]
            set y [expr {$y + $uy}]
        }
        dict set centre $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    set tail_leaf [dict get $leaf_of [lindex $last 0]]
    set order [list $first]
    set current [lindex $first end]
    set left [dict keys $groups]
    while {[llength $left]} {
        set here [dict get $place_of $current]
        set here_leaf [dict get $leaf_of $current]
        set here_time [dict get $arrival $here_leaf]
        set best ""
        set best_cost inf
        foreach leaf $left {
            if {$leaf eq $tail_leaf && [llength $left] > 1} continue
            set cost [scan_distance $here [dict get $centre $leaf]]
            if {$leaf ne $here_leaf} {
                set cost [expr {$cost + $::scan_order_leaf_change}]
            }
            set later [expr {[dict get $arrival $leaf] - $here_time - $::scan_order_skew_allowance}]
            if {$later > 0} {
                set cost [expr {$cost + $::scan_order_skew_weight * 1000.0 * $later}]
            }
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $leaf
            }
        }
        set index [lsearch -exact $left $best]
        set left [lreplace $left $index $index]
        # the leaf's units, nearest first
        set members [dict get $groups $best]
        while {[llength $members]} {
            set here [dict get $place_of $current]
            set pick 0
            set pick_cost inf
            for {set i 0} {$i < [llength $members]} {incr i} {
                set cost [scan_distance $here [dict get $place_of [lindex $members $i 0]]]
                if {$cost < $pick_cost} {
                    set pick_cost $cost
                    set pick $i
                }
            }
            set unit [lindex $members $pick]
            set members [lreplace $members $pick $pick]
            lappend order $unit
            set current [lindex $unit end]
        }
    }
    lappend order $last
    set ordered [concat {*}$order]
    if {[llength $ordered] != [llength $chain] || [lsort $ordered] ne [lsort $chain]} {
        error "scan order: the new order of a chain does not hold the same flops"
    }
    return $ordered
}

# rewire one chain to a new order; head and tail stay as they are
proc scan_rewire {chain ordered} {
    set block [ord::get_db_block]
    set touched {}
    foreach flop [lrange $ordered 1 end] {
        set scd [$flop findITerm SCD]
        set net [$scd getNet]
        if {$net ne "NULL"} {
            dict set touched [$net getName] $net
        }
        $scd disconnect
    }
    for {set i 1} {$i < [llength $ordered]} {incr i} {
        [[lindex $ordered $i] findITerm SCD] connect [output_net [lindex $ordered [expr {$i - 1}]]]
    }
    # buffers left driving nothing, and their nets
    set removed 0
    set pending [dict values $touched]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
        if {$driver eq "" || ![scan_is_buffer $driver]} continue
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
            lappend pending $input
        }
    }
    return $removed
}

proc order_scan_chains {report} {
    set block [ord::get_db_block]
    set ::dbu [$block getDbUnitsPerMicron]
    set out [open $report w]
    puts $out [format "%-5s %6s %13s %13s %15s %15s" chain flops "leaf changes" "" "late links" ""]
    puts $out [format "%-5s %6s %6s %6s %6s %6s %7s %7s" "" "" before after before after "um bef" "um aft"]
    set totals {0 0 0 0 0.0 0.0}
    set removed 0
    for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
        set chain [trace_scan_chain $index]
        set leaf_of {}
        set arrival {}
        set place_of {}
        foreach flop $chain {
            dict set place_of $flop [scan_place $flop]
            set net [[$flop findITerm CLK] getNet]
            set leaf [$net getName]
            dict set leaf_of $flop $leaf
            if {![dict exists $arrival $leaf]} {
                set clock [clock_port $flop]
                dict set arrival $leaf [pin_latency [iterm_name [$flop findITerm CLK]] $clock fast]
            }
        }
        set ordered [scan_leaf_order $chain $leaf_of $arrival $place_of]
        lassign [scan_order_measures $chain $leaf_of $arrival $place_of] c0 l0 w0
        lassign [scan_order_measures $ordered $leaf_of $arrival $place_of] c1 l1 w1
        incr removed [scan_rewire $chain $ordered]
        if {[trace_scan_chain $index] ne $ordered} {
            error "scan chain $index does not trace in its new order"
        }
        puts $out [format "%-5d %6d %6d %6d %6d %6d %7.0f %7.0f" $index [llength $chain] $c0 $c1 $l0 $l1 $w0 $w1]
        set totals [list [expr {[lindex $totals 0] + $c0}] [expr {[lindex $totals 1] + $c1}] \
            [expr {[lindex $totals 2] + $l0}] [expr {[lindex $totals 3] + $l1}] \
            [expr {[lindex $totals 4] + $w0}] [expr {[lindex $totals 5] + $w1}]]
    }
    puts $out [format "%-5s %6s %6d %6d %6d %6d %7.0f %7.0f" all "" {*}$totals]
    puts $out "scan buffers left without a load and removed: $removed"
    close $out
    puts [exec cat $report]
}
