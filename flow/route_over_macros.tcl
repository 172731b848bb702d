# Global routing over the SRAMs
# The global router takes every track over an instance of a block master
# out of its grid, on every layer, although the SRAM abstract leaves Metal5
# free. Every crossing of the FIFO column then had to take one of its three
# channels (run route-1). For the length of a global route the SRAM master
# is declared a core master, so that its obstructions (Metal1 to Metal4)
# block what they cover and Metal5 stays open; the master is a block again
# before any other step reads it.
proc route_over_macros {args} {
    global sram
    set master [[ord::get_db] findMaster $sram]
    $master setType CORE
    set failed [catch {uplevel 1 $args} result options]
    $master setType BLOCK
    if {![$master isBlock]} {
        error "the SRAM master did not return to a block master"
    }
    return -options $options $result
}

# Metal2 to Metal4 closed over the SRAMs for the global router
# The SRAM's obstructions leave part of Metal4 open to the global router, so
# it gave guides that ran vertically over the FIFO column on Metal4, which
# the detailed router could only follow through the macros' supply pins: in
# run route-13, two repair nets from the dsp channel to the register block
# held 250 of the 418 faults left after pass 14. Every track of those layers
# over a macro is taken out, so that such nets pass the column at its ends
# or in its channels.
proc close_layers_over_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set area [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        foreach layer {Metal2 Metal3 Metal4} {
            set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
        }
    }
}

# Metal5 kept out of a band at each macro's pin edge
# The SRAM grid's last Metal5 strap lies 8.8 to 10.8 um inside the pin edge,
# and the abstract leaves Metal2 to Metal4 partly open between the strap and
# the pins, where the pins' nets climb to reach them. Nets that crossed the
# FIFO column on Metal5 in that band met those stacks: runs route-14 and
# route-16 ended with 4 and 5 shorts there (four on
# u_compressor_dsp_rd.serial_word[25] over the dsp read FIFO), and no
# reroute of the routed block cleared them. A routing obstruction on Metal5
# over the band, 12 um deep so that it holds the strap, keeps every signal
# wire out of it for the global and the detailed router alike. The
# obstructions are stored in the database, so that later stages keep them.
proc keep_metal5_off_pin_edges {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[$block getTech] findLayer Metal5]
    set band [expr {round(12.0 * $dbu)}]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set pin_y [lindex [[$inst findITerm {A_ADDR[0]}] getAvgXY] 2]
        if {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])} {
            set y0 [expr {[$box yMax] - $band}]
            set y1 [$box yMax]
        } else {
            set y0 [$box yMin]
            set y1 [expr {[$box yMin] + $band}]
        }
        odb::dbObstruction_create $block $layer [$box xMin] $y0 [$box xMax] $y1
        incr count
    }
    puts "Metal5 obstructions at macro pin edges: $count"
    return $count
}
