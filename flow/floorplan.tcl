source flow/load.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef
read_verilog $build/1_synth.v
link_design btu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesis buffers
remove_buffers

source flow/scan_replace.tcl

# Synthesis leaves one tie cell of each kind for the whole block. Its
# loads are split into groups of eight, the kit's fanout limit, taken in
# name order so that the bits of one register share a tie. Macro pins are
# taken in their order along the macro's edge, and a group ends where the
# next pin lies more than tie_span away, because a tie that spans a
# macro's width breaks the macro's input slew limit.
set tie_count 0
foreach tie [$block getInsts] {
    set output [$tie findITerm L_HI]
    set kind high
    if {$output eq "NULL"} {
        set output [$tie findITerm L_LO]
        set kind low
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $tie} continue
        set position ""
        set key "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[[$inst getMaster] isBlock]} {
            set position [[[$iterm getMTerm] getBBox] xMin]
            set key [format "%s/%012d" [$inst getName] $position]
        }
        lappend loads [list $key $iterm [$inst getName] $position]
    }
    set loads [lsort -dictionary -index 0 $loads]
    set groups {}
    set group {}
    foreach load $loads {
        lassign $load key iterm owner position
        if {[llength $group]} {
            lassign [lindex $group 0] first_key first_iterm first_owner first_position
            if {[llength $group] >= $tie_fanout || $owner ne $first_owner && ($position ne "" || $first_position ne "")
                    || $position ne "" && abs($position - $first_position) > $tie_span * $dbu} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $load
    }
    if {[llength $group]} {
        lappend groups $group
    }
    foreach group $groups {
        set index [incr tie_count]
        set copy [odb::dbInst_create $block [$tie getMaster] "tie_${kind}_$index"]
        set copy_net [odb::dbNet_create $block "tie_${kind}_${index}_net"]
        [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
        foreach load $group {
            set iterm [lindex $load 1]
            $iterm disconnect
            $iterm connect $copy_net
        }
    }
    if {[llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

# outline
# The outline was fixed at RTL freeze from the measured cell area. A
# netlist whose area has moved the utilization away from the target by
# more than two points needs the outline derived again.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
if {abs($utilization - $core_utilization) > 0.02} {
    error "utilization [format %.3f $utilization] is off the target $core_utilization"
}
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} {
        set site [$lib findSite CoreSite]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
initialize_floorplan -die_area "0 0 $core_width $core_height" -core_area "0 0 $core_width $core_height" -site CoreSite

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macro orientation from the pin edge in the LEF
set master [[ord::get_db] findMaster $sram]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set pin_y 0.0
set pin_count 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set pin_y [expr {$pin_y + [[$mterm getBBox] yCenter]}]
    incr pin_count
}
if {$pin_y / $pin_count < [$master getHeight] / 2} {
    set pins_down R0
    set pins_up MX
} else {
    set pins_down MX
    set pins_up R0
}

proc place_at {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * 200) * $dbu / 200}] [expr {round($y * 200) * $dbu / 200}]
    $inst setPlacementStatus FIRM
}

# fifo column, one facing pair per port from the south
set channel_height [expr {($core_height - 6 * $macro_height - 2 * $macro_gap) / 3}]
if {$channel_height < $channel_min_height} {
    error [format "fifo channels are %.1f um, below %.1f um" $channel_height $channel_min_height]
}
set column_x [expr {round($fifo_column_x / $site_width) * $site_width}]
set y 0.0
foreach port {cpu dsp mot} {
    place_at [macro_of u_fifo_${port}_rd] $column_x $y $pins_up
    set y [expr {$y + $macro_height + $channel_height}]
    place_at [macro_of u_fifo_${port}_wr] $column_x $y $pins_down
    set y [expr {$y + $macro_height + $macro_gap}]
}
# the mot write fifo must lie flush with the north edge
place_at [macro_of u_fifo_mot_wr] $column_x [expr {$core_height - $macro_height}] $pins_down

# frame buffers flush with the north edge, level with the mot pair
# Placed in the middle of the east half, the pair closed both layers that
# run vertically over 570 um of its height, and the global router took the
# east half's north-south nets round its ends (run route-10g). Against the
# north edge no net has to cross it.
set frame_x [expr {floor(($core_width - $frame_output_width - $macro_width) / $site_width) * $site_width}]
set frame_y [expr {$core_height - 2 * $macro_height - $frame_buffer_channel}]
place_at [macro_of u_frame_buffer_0] $frame_x $frame_y $pins_up
place_at [macro_of u_frame_buffer_1] $frame_x [expr {$core_height - $macro_height}] $pins_down

# keep-outs: no rows within the halos, wider along the pin faces
cut_rows -halo_width_x $macro_halo_sides -halo_width_y $macro_halo_pins

source flow/regions.tcl
source flow/pins.tcl

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
