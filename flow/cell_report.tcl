# Hold buffers by the pins that they end on: scan inputs (SCD), D pins of
# registers, SRAM inputs, and other gate inputs. A hold buffer that drives
# further hold buffers is counted by the pins at the end of its chain;
# one whose pins fall in more than one class counts as mixed.
proc hold_buffer_ends {inst} {
    set ends {}
    set pending [list $inst]
    while {[llength $pending]} {
        set cell [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set net [[$cell findITerm X] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[string match hold* [$load getName]]} {
                lappend pending $load
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {[[$load getMaster] isBlock]} {
                dict set ends "SRAM [regsub {_?\d+$} [regsub {\[.*} $pin ""] ""]" 1
            } elseif {$pin eq "SCD"} {
                dict set ends "scan input SCD" 1
            } elseif {$pin eq "D" && [$load findITerm CLK] ne "NULL"} {
                dict set ends "register D" 1
            } else {
                dict set ends "other gate input" 1
            }
        }
        foreach bterm [$net getBTerms] {
            dict set ends "output port" 1
        }
    }
    return [dict keys $ends]
}

proc report_hold_buffer_loads {report} {
    set counts {}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^hold[0-9]} [$inst getName]]} continue
        incr total
        set ends [hold_buffer_ends $inst]
        set class [expr {[llength $ends] == 1 ? [lindex $ends 0] : ([llength $ends] == 0 ? "no load" : "mixed")}]
        dict incr counts $class
    }
    set out [open $report w]
    puts $out [format "%-24s %7s" "hold buffers ending on" cells]
    foreach class [lsort [dict keys $counts]] {
        puts $out [format "%-24s %7d" $class [dict get $counts $class]]
    }
    puts $out [format "%-24s %7d" all $total]
    close $out
    puts [exec cat $report]
}
