source flow/load.tcl
read_db $build/2_2_pdn.odb
source flow/layer_rc.tcl
read_sdc constraints/btu_func.sdc

# scan_en and test_mode stay free in the flow, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# placement without pins, pins in their edge ranges, then the full placement
global_placement -skip_io -density $place_density
source flow/pins.tcl
# Timing-driven placement stops in its buffering pass with RSZ-2008 once
# the block has fenced regions, so timing is repaired after placement.
global_placement -density $place_density

# sram pin registers at the pin faces
# Each flop that takes a macro output or drives a macro input straight is
# moved to its pin, just outside the halo. The fenced placement pulled them
# along the channel towards their far loads, up to 295 um from the pin,
# which put 64 to 92 fF on read-data pins whose limit is 64 fF and 0.63 ns
# of slew on address pins (runs route-12 and route-13). They move before
# the chains are stitched by location, and the next stage legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(($macro_halo_pins + 1.0) * $dbu)}]
set pin_register_inset [expr {round(20.0 * $dbu)}]
set moved_registers 0
set moved_loop_gates 0
set upsized_registers 0
set stronger_register [[ord::get_db] findMaster sg13g2_sdfrbpq_2]

# combinational gates on a path from the register's Q back to its D, at
# most two gates deep
proc hold_loop {register} {
    set data [[$register findITerm D] getNet]
    set loop {}
    foreach first [net_gates [[$register findITerm Q] getNet] $register] {
        foreach output [gate_outputs $first] {
            if {$output eq $data} {
                lappend loop $first
                continue
            }
            foreach second [net_gates $output $register] {
                if {$data in [gate_outputs $second]} {
                    lappend loop $first $second
                }
            }
        }
    }
    return [lsort -unique $loop]
}
proc net_gates {net register} {
    set gates {}
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        return $gates
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $register || ![$iterm isInputSignal]} continue
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
        lappend gates $inst
    }
    return $gates
}
proc gate_outputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set register ""
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro || ![[$inst getMaster] isSequential]} continue
            set pin [[$other getMTerm] getName]
            if {([$iterm isOutputSignal] && $pin eq "D") || ([$iterm isInputSignal] && $pin eq "Q")} {
                set register $inst
            }
        }
        if {$register eq "" || [$register isFixed]} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
            set y [expr {[$box yMin] - $halo - [[$register getMaster] getHeight]}]
        } else {
            set y [expr {[$box yMax] + $halo}]
        }
        # A register at the macro's end pin stays inside the macro's span,
        # with room for its hold loop: at the pin itself, the legalizer
        # pushed the mot read FIFO's read_data[0] register 4.5 um west of
        # the column, outside its channel (run route-17e).
        set x [expr {$x - [[$register getMaster] getWidth] / 2}]
        set x [expr {max($x, [$box xMin] + $pin_register_inset)}]
        set x [expr {min($x, [$box xMax] - $pin_register_inset - [[$register getMaster] getWidth])}]
        $register setLocation $x $y
        incr moved_registers

        # The hold loop goes along: the gates on a path from the register's
        # output back to its input, one or two deep. With the one-deep
        # multiplexer only, the nor2 and a21oi pairs that synthesis makes of
        # most hold loops stayed up to 225 um from the pin, and five macro
        # inputs on such nets broke their 0.595 ns slew limit at sign-off
        # (run route-16, design review CR-1).
        foreach inst [hold_loop $register] {
            $inst setLocation $x $y
            incr moved_loop_gates
        }

        # A register that drives a macro input also drives its hold loop,
        # the next flop of its scan chain and, on an address pin, the
        # incrementer; the one-drive flop went over the slew limit on such a
        # net (A_ADDR[8] of the dsp read FIFO, 0.656 ns in run route-16), so
        # it takes the two-drive flop of the same function.
        if {[$iterm isInputSignal] && [[$register getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
            $register swapMaster $stronger_register
            incr upsized_registers
        }
    }
}
puts "sram pin registers moved to their pins: $moved_registers, with $moved_loop_gates hold-loop gates; $upsized_registers upsized"

# prefetch pending-word counts
# Each prefetch buffer's count of pending words, with the gates that feed
# only the count, is moved to the median of the pins outside it that it
# connects to, inside the prefetch region. Left to the placer, the bits of
# one count spread over up to 500 um of the region, low bits south and
# high bits north, so the borrow chain of the subtraction crossed it
# several times (route-28's placement). A metal-only revision can neither
# move nor resize such a cell to recover a path that a rerouted net slows.
proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}
set prefetch_box [lindex [[$block findRegion prefetch] getBoundaries] 0]
foreach inst [$block getInsts] {
    if {[regexp {^u_prefetch_([a-z]+_[a-z]+)\.pending_words} [$inst getName] -> unit] && [[$inst getMaster] isSequential]} {
        dict set count_members($unit) $inst 1
    }
}
set count_blocks {}
foreach unit [lsort [array names count_members]] {
    set members $count_members($unit)
    set registers [dict keys $members]
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [dict keys $members] {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} continue
                foreach source [$net getITerms] {
                    set driver [$source getInst]
                    if {![$source isOutputSignal] || [dict exists $members $driver]} continue
                    if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
                    set only_members 1
                    foreach output [$driver getITerms] {
                        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                        foreach load [[$output getNet] getITerms] {
                            if {[$load getInst] ne $driver && ![dict exists $members [$load getInst]]} {
                                set only_members 0
                            }
                        }
                        if {[llength [[$output getNet] getBTerms]]} {
                            set only_members 0
                        }
                    }
                    if {$only_members} {
                        dict set members $driver 1
                        set grown 1
                    }
                }
            }
        }
    }

    set xs {}
    set ys {}
    set x_span {}
    set y_span {}
    foreach inst [dict keys $members] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} continue
            foreach other [$net getITerms] {
                if {[dict exists $members [$other getInst]]} continue
                lassign [$other getAvgXY] found x y
                if {!$found} {
                    lassign [[$other getInst] getLocation] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
    }
    foreach inst $registers {
        lassign [$inst getLocation] x y
        lappend x_span $x
        lappend y_span $y
    }
    set span [expr {([tcl::mathfunc::max {*}$x_span] - [tcl::mathfunc::min {*}$x_span] \
        + [tcl::mathfunc::max {*}$y_span] - [tcl::mathfunc::min {*}$y_span]) / double($dbu)}]
    set x [expr {min(max([median $xs], [$prefetch_box xMin] + 30 * $dbu), [$prefetch_box xMax] - 30 * $dbu)}]
    set y [expr {min(max([median $ys], [$prefetch_box yMin] + 30 * $dbu), [$prefetch_box yMax] - 30 * $dbu)}]
    # Laid in rows 48 um wide, centred on the median and kept inside the
    # region, so that the legalizer moves them little. Two counts with one
    # median (the read and write buffers of a port) go one above the other.
    # Each cell is followed by free sites, so that a block fills its rows
    # to about the region's density: the region's cells that a block
    # covers are legalized into its free sites, not pushed out of it.
    # route-29 laid them abutted, with one or two rows to spare.
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set block_width [expr {48 * $dbu}]
    set total_width 0
    foreach inst [dict keys $members] {
        incr total_width [[$inst getMaster] getWidth]
    }
    set block_height [expr {(int(ceil($total_width / ($block_width * $count_block_fill))) + 1) * $row_height}]
    foreach taken $count_blocks {
        lassign $taken taken_x taken_y
        if {abs($taken_x - $x) < $block_width && abs($taken_y - $y) < $block_height + 10 * $dbu} {
            set y [expr {$taken_y - $block_height - 10 * $dbu}]
            if {$y - $block_height / 2 < [$prefetch_box yMin] + 20 * $dbu} {
                set y [expr {$taken_y + $block_height + 10 * $dbu}]
            }
        }
    }
    set y [expr {min(max($y, [$prefetch_box yMin] + 20 * $dbu + $block_height / 2), [$prefetch_box yMax] - 20 * $dbu - $block_height / 2)}]
    lappend count_blocks [list $x $y]
    set prefetch_region [$block findRegion prefetch]
    set left [expr {round($x - $block_width / 2)}]
    set cursor_x $left
    set cursor_y [expr {round(($y + $block_height / 2) / $row_height - 1) * $row_height}]
    foreach inst [dict keys $members] {
        set width [[$inst getMaster] getWidth]
        if {$cursor_x + $width > $left + $block_width} {
            set cursor_x $left
            incr cursor_y -$row_height
        }
        $inst setLocation $cursor_x $cursor_y
        incr cursor_x [expr {int(ceil($width / $count_block_fill / $site_width)) * $site_width}]
        if {[$inst getRegion] ne $prefetch_region} {
            if {[$inst getRegion] ne "NULL"} {
                [$inst getRegion] removeInst $inst
                [$inst getGroup] removeInst $inst
            }
            $prefetch_region addInst $inst
            [$block findGroup prefetch] addInst $inst
        }
    }
    puts [format "pending-word count of u_prefetch_%s: %d registers and %d gates to %.1f %.1f um; the registers spanned %.1f um" \
        $unit [llength $registers] [expr {[dict size $members] - [llength $registers]}] \
        [expr {$x / $dbu}] [expr {$y / $dbu}] $span]
}

source flow/spares.tcl
source flow/scan_stitch.tcl

write_db $build/3_1_global_place.odb
write_def $build/3_1_global_place.def
write_verilog $build/3_1_global_place.v
