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
# of slew on address pins (runs route-12 and route-13). A flop on the same
# pin of both frame buffers goes midway between the two. They move before
# the chains are stitched by location, and the next stage legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(($macro_halo_pins + 1.0) * $dbu)}]
set targets {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro || ![[$inst getMaster] isSequential] || [$inst isFixed]} continue
            set pin [[$other getMTerm] getName]
            if {!(([$iterm isOutputSignal] && $pin eq "D") || ([$iterm isInputSignal] && $pin eq "Q"))} continue
            lassign [$iterm getAvgXY] found x y
            set height [[$inst getMaster] getHeight]
            if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
                set y [expr {[$box yMin] - $halo - $height}]
            } else {
                set y [expr {[$box yMax] + $halo}]
            }
            dict lappend targets $inst [list $x $y]
        }
    }
}

# The hold path of a pin register is a few gates of single fanout between
# its Q and its D, and they go along: left behind, they stood up to 600 um
# away and loaded the SRAM input with the wire to them.
set cone_cells 0
dict for {register places} $targets {
    set sum_x 0
    set sum_y 0
    foreach place $places {
        lassign $place x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $places] - [[$register getMaster] getWidth] / 2}]
    set y [expr {$sum_y / [llength $places]}]
    $register setLocation $x $y

    set frontier [list [[$register findITerm D] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
                $inst setLocation $x $y
                incr cone_cells
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
}
puts "sram pin registers moved to their pins: [dict size $targets], with $cone_cells cells of their data cones"

source flow/scan_stitch.tcl

write_db $build/3_1_global_place.odb
write_def $build/3_1_global_place.def
write_verilog $build/3_1_global_place.v
