set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc box_of {prefix} {
    return [[macro_of $prefix] getBBox]
}

proc add_region {name x0 y0 x1 y1 prefixes} {
    global unit_prefixes
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x0)}] [expr {round($y0)}] [expr {round($x1)}] [expr {round($y1)}]
    odb::dbGroup_create $region $name
    foreach prefix $prefixes {
        lappend unit_prefixes $prefix $name
    }
}

set pin_halo [expr {round($macro_halo_pins * $dbu)}]
set column_west [[box_of u_fifo_cpu_rd] xMin]
set column_east [[box_of u_fifo_cpu_rd] xMax]
set frame_west [[box_of u_frame_buffer_0] xMin]
set frame_east [[box_of u_frame_buffer_0] xMax]

# The reset synchronizers stay free of any region. The core settings have
# no place of their own: each shadow register follows the logic it feeds,
# so the filter settings sit beside their capture unit.
set unit_prefixes {u_reset_sync_core {} u_reset_sync_mac {} u_reset_sync_reg {} u_reset_sync_block {}}

# Regions abut the macros, and the halos are kept free by the cut rows
# alone. The global placer cannot converge on the thin strips that would
# otherwise be left between regions and macros.

# capture and compressors west of their channel, split at the back-to-back gaps
set band_top(cpu) [expr {([[box_of u_fifo_cpu_wr] yMax] + [[box_of u_fifo_dsp_rd] yMin]) / 2}]
set band_top(dsp) [expr {([[box_of u_fifo_dsp_wr] yMax] + [[box_of u_fifo_mot_rd] yMin]) / 2}]
set band_top(mot) [$core yMax]
set band_bottom 0
foreach port {cpu dsp mot} {
    set members [list u_capture_$port u_compressor_${port}_rd u_compressor_${port}_wr]
    if {$port eq "dsp"} {
        # the timestamp feeds all three captures from the middle band
        lappend members u_timestamp
    }
    add_region west_$port 0 $band_bottom $column_west $band_top($port) $members
    set band_bottom $band_top($port)
}

# fifo pin registers along the pin faces
foreach port {cpu dsp mot} {
    add_region channel_$port $column_west [[box_of u_fifo_${port}_rd] yMax] \
        $column_east [[box_of u_fifo_${port}_wr] yMin] \
        [list u_fifo_${port}_rd u_fifo_${port}_wr]
}

# prefetch buffers south of the frame buffers, against the fifo column
# The strip beside the pair stays free of units: it is the way into the
# packer's channel from the south.
set prefetch_top [[box_of u_frame_buffer_0] yMin]
add_region prefetch $column_east [expr {$prefetch_top - round($prefetch_height * $dbu)}] \
    [expr {$column_east + round($prefetch_width * $dbu)}] $prefetch_top \
    {u_prefetch_cpu_rd u_prefetch_cpu_wr u_prefetch_dsp_rd u_prefetch_dsp_wr u_prefetch_mot_rd u_prefetch_mot_wr}

# packer between the frame buffers
add_region packer $frame_west [[box_of u_frame_buffer_0] yMax] $frame_east [[box_of u_frame_buffer_1] yMin] \
    {u_packer u_frame_buffer_0 u_frame_buffer_1}

# frame output east of the pair, register block along the south edge
add_region frame_output $frame_east [[box_of u_frame_buffer_0] yMin] \
    [$core xMax] [[box_of u_frame_buffer_1] yMax] {u_frame_out}
add_region registers $frame_west [$core yMin] [$core xMax] [expr {round($registers_height * $dbu)}] \
    {u_regs}

# cells that keep their unit's name
set label {}
set open {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]

    # The status snapshot and its clock gate join the register block that
    # reads them. Left free, the frame count's copy settled beside the
    # packer, 240 um from the tree buffers that the frame buffer pushed
    # aside, with 199 to 222 ps of clock-pin slew (runs route-12, route-13).
    if {[string match {u_config.status_*} $name] || [string match {u_config.u_gate_status.*} $name]} {
        dict set label $inst registers
        continue
    }
    foreach {prefix region} $unit_prefixes {
        if {[string match "$prefix\[./\]*" $name]} {
            dict set label $inst $region
            break
        }
    }
    if {![dict exists $label $inst]} {
        lappend open $inst
    }
}

# A macro pin belongs to the region on the macro's pin face.
proc region_at_pin_face {macro} {
    global pins_down pin_halo dbu
    set box [$macro getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$macro getOrient] eq $pins_down} {
        set y [expr {[$box yMin] - $pin_halo - $dbu}]
    } else {
        set y [expr {[$box yMax] + $pin_halo + $dbu}]
    }
    foreach region [[ord::get_db_block] getRegions] {
        set boundary [lindex [$region getBoundaries] 0]
        if {[$boundary xMin] <= $x && $x <= [$boundary xMax] && [$boundary yMin] <= $y && $y <= [$boundary yMax]} {
            return [$region getName]
        }
    }
    return {}
}

set unnamed $open

# Synthesis names only the registers, so every other cell joins the region
# that most of its neighbours belong to, a level of logic per pass. Nets of
# more than 16 pins (clocks, resets, scan enable, broadcast settings) are
# left out of the count.
set neighbours {}
foreach inst $open {
    set near {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set pins [$net getITerms]
        if {[llength $pins] > 16} continue
        foreach pin $pins {
            set other [$pin getInst]
            if {$other eq $inst} continue
            if {[[$other getMaster] isBlock]} {
                lappend near [list macro $other]
            } else {
                lappend near [list inst $other]
            }
        }
    }
    dict set neighbours $inst $near
}
for {set pass 0} {$pass < 64 && [llength $open] > 0} {incr pass} {
    set still_open {}
    foreach inst $open {
        set votes {}
        foreach item [dict get $neighbours $inst] {
            lassign $item kind other
            if {$kind eq "macro"} {
                dict incr votes [region_at_pin_face $other]
            } elseif {[dict exists $label $other]} {
                dict incr votes [dict get $label $other]
            }
        }
        if {[dict size $votes] == 0} {
            lappend still_open $inst
            continue
        }
        set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
        if {[dict size $votes] > 1 && [lindex $ranked 1] == [lindex $ranked 3]} {
            lappend still_open $inst
            continue
        }
        dict set label $inst [lindex $ranked 0]
    }
    if {[llength $still_open] == [llength $open]} break
    set open $still_open
}

# The packer's own logic stays in its channel. A cell votes with its
# neighbours, so a gate that joins a packer signal with a broadcast from
# the register block (five loads in the south against two packer pins)
# went south: run route-20's worst path left the channel for it, 1 mm down
# and back up through four repeaters, round frame buffer 0. By the data
# flow, a cell on a path from packer cells to packer cells is the packer's:
# a cell whose outputs feed packer cells only, directly or through other
# such cells, and that a packer cell reaches through such cells. (Cells
# that only feed the packer, the prefetch buffers' read multiplexers among
# them, are 1,837 and would fill its channel to 68%: a cell must also be
# reached from the packer.)
# Run route-22 took a cell in only when its loads were already the
# packer's, one level a pass. Where a packer signal and a flush term from
# the prefetch buffers meet and fan out again to the packer's flush marks,
# each cell waited for the next, and 13 of them (the next state of
# u_packer.marked[*]) voted with the prefetch region, 250 um south of the
# marks behind frame buffer 0: -0.450 ns at sign-off. The sets are now
# closed over the whole cone.
set is_unnamed {}
foreach inst $unnamed {
    dict set is_unnamed $inst 1
}
proc is_packer {inst} {
    global label
    return [expr {[dict exists $label $inst] && [dict get $label $inst] eq "packer"}]
}
# loads of each unnamed cell (one entry per load pin), and the cells
# whose outputs reach each one
set load_pins {}
set fed_by {}
foreach inst $unnamed {
    if {[is_packer $inst]} continue
    set loads {}
    set total 0
    set ok 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
            set ok 0
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set other [$pin getInst]
            incr total
            if {[is_packer $other]} continue
            if {![dict exists $is_unnamed $other]} {
                set ok 0
            }
            lappend loads $other
            dict lappend fed_by $other $inst
        }
    }
    if {$ok && $total > 0} {
        dict set load_pins $inst [llength $loads]
    }
}
# feeds the packer only: every load pin on a packer cell or on such a cell
set only_packer {}
set pending {}
dict for {inst count} $load_pins {
    if {$count == 0} {
        lappend pending $inst
    }
}
while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $only_packer $inst]} continue
    dict set only_packer $inst 1
    if {![dict exists $fed_by $inst]} continue
    foreach driver [dict get $fed_by $inst] {
        if {![dict exists $load_pins $driver]} continue
        dict incr load_pins $driver -1
        if {[dict get $load_pins $driver] == 0} {
            lappend pending $driver
        }
    }
}
# reached from a packer cell through cells that feed the packer only
set pending {}
foreach inst [$block getInsts] {
    if {![is_packer $inst]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isInputSignal] && [dict exists $only_packer [$pin getInst]]} {
                lappend pending [$pin getInst]
            }
        }
    }
}
set cone {}
while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[is_packer $inst] || [dict exists $cone $inst]} continue
    dict set cone $inst 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isInputSignal] && [dict exists $only_packer [$pin getInst]]} {
                lappend pending [$pin getInst]
            }
        }
    }
}
set cone_cells [dict size $cone]
# A cell of the cone stays in it only where that saves wires across the
# packer region's edge. Run route-26 took the whole cone (518 cells): the
# last stages of the prefetch buffers' read multiplexers, whose selects come
# from the packer, joined it with their data inputs from the south, the nets
# between the packer and the prefetch region went from 187 to 339, and the
# first global route read -13.7 ns on the prefetch buffers' pending-word
# counts, whose wires went round the FIFO column's west side because the way
# between the column and frame buffer 0 was full. Starting from the whole
# cone, a cell leaves it while leaving does not add to the nets that have
# pins on both sides of the edge, until no cell does.
set edge_in {}
set edge_out {}
proc on_inside {inst} {
    global cone
    return [expr {[is_packer $inst] || [dict exists $cone $inst]}]
}
set cone_nets {}
dict for {inst one} $cone {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set cone_nets $net 1
    }
}
dict for {net one} $cone_nets {
    set inside 0
    set outside 0
    foreach pin [$net getITerms] {
        if {[on_inside [$pin getInst]]} {
            incr inside
        } else {
            incr outside
        }
    }
    incr outside [llength [$net getBTerms]]
    dict set edge_in $net $inside
    dict set edge_out $net $outside
}
proc crossing {inside outside} {
    return [expr {$inside > 0 && $outside > 0}]
}
for {set pass 0} {$pass < 100} {incr pass} {
    set dropped 0
    foreach inst [dict keys $cone] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![dict exists $cone_nets $net]} continue
            dict incr pins $net
        }
        set delta 0
        dict for {net count} $pins {
            set inside [dict get $edge_in $net]
            set outside [dict get $edge_out $net]
            incr delta [expr {[crossing [expr {$inside - $count}] [expr {$outside + $count}]] - [crossing $inside $outside]}]
        }
        if {$delta <= 0} {
            dict unset cone $inst
            dict for {net count} $pins {
                dict incr edge_in $net [expr {-$count}]
                dict incr edge_out $net $count
            }
            incr dropped
        }
    }
    if {$dropped == 0} break
}
set packer_cells [dict size $cone]
dict for {inst one} $cone {
    dict set label $inst packer
}
puts "cells on paths from packer cells to packer cells: $cone_cells"
puts "cells that feed the packer only: [dict size $only_packer]"
puts "of them moved to its region, each saving a net across its edge: $packer_cells"

dict for {inst region_name} $label {
    if {$region_name eq ""} continue
    set region [$block findRegion $region_name]
    $region addInst $inst
    [lindex [$region getGroups] 0] addInst $inst
}
puts "cells left free: [expr {[llength [$block getInsts]] - [llength [dict keys $label]]}]"

# density of each region: its cells over the row area inside it
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set area 0.0
    foreach row [$block getRows] {
        set span [$row getBBox]
        set dx [expr {min([$span xMax], [$box xMax]) - max([$span xMin], [$box xMin])}]
        set dy [expr {min([$span yMax], [$box yMax]) - max([$span yMin], [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area + double($dx) * $dy}]
        }
    }
    set used 0.0
    foreach inst [$region getRegionInsts] {
        set used [expr {$used + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
    puts [format "region %-14s %8.0f um2 of rows  %5.1f%%" [$region getName] [expr {$area / $dbu / $dbu}] [expr {100 * $used / $area}]]
}
