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
