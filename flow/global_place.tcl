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
set moved_registers 0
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
        set x [expr {$x - [[$register getMaster] getWidth] / 2}]
        $register setLocation $x $y
        incr moved_registers

        # a hold multiplexer that feeds the register its own output goes along
        set data [[$register findITerm D] getNet]
        foreach other [[[$register findITerm Q] getNet] getITerms] {
            set inst [$other getInst]
            if {$inst eq $register || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] eq $data} {
                    $inst setLocation $x $y
                }
            }
        }
    }
}
puts "sram pin registers moved to their pins: $moved_registers"

source flow/scan_stitch.tcl

write_db $build/3_1_global_place.odb
write_def $build/3_1_global_place.def
write_verilog $build/3_1_global_place.v
