# Scan chain procedures shared by the stitch after global placement
# (flow/scan_stitch.tcl) and the leaf order after the tree (flow/scan_order.tcl).

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst [$iterm getInst]]
        }
    }
    return {none {}}
}

# the clock port behind a flop, through clock gates and buffers
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} {
            return $driver
        }
        if {$kind ne "inst"} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    error "no clock port found for [$flop getName]"
}

# whether a clock gate stands between the flop and its clock port
proc behind_gate {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] kind driver
        if {$kind ne "inst"} {
            return 0
        }
        if {[string match *lgcp* [[$driver getMaster] getName]]} {
            return 1
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# A chain may not end on a flop whose D comes from another clock, a port
# or a tie, because its Q would then also drive scan_out and the first
# stage of a synchronizer must feed nothing but the second.
proc may_end_chain {flop} {
    upvar #0 domain domain
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    lassign [driver_of $net] kind driver
    if {$kind ne "inst"} {
        return 0
    }
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        return 0
    }
    if {[info exists domain($driver)] && $domain($driver) ne $domain($flop)} {
        return 0
    }
    return 1
}

proc output_net {flop} {
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
        $q connect $net
    }
    return [$q getNet]
}

# the flop whose D the given flop drives, if it is in the chain
proc second_stage {flop chain} {
    foreach iterm [[output_net $flop] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] in $chain} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Each flop that may not end a chain, such as a synchronizer's first
# stage, is moved right in front of the flop that it drives, so that its
# Q feeds no other flop's scan input.
proc first_stages_ahead {chain} {
    set ahead {}
    foreach flop $chain {
        if {[may_end_chain $flop]} continue
        set second [second_stage $flop $chain]
        if {$second ne "" && $second ne $flop} {
            dict lappend ahead $second $flop
        }
    }
    set moved [concat {*}[dict values $ahead]]
    set ordered {}
    foreach flop $chain {
        if {$flop in $moved} continue
        if {[dict exists $ahead $flop]} {
            lappend ordered {*}[dict get $ahead $flop]
        }
        lappend ordered $flop
    }
    return $ordered
}
