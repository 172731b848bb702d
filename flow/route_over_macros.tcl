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
