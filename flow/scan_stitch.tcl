set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/scan_common.tcl

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend flops $inst
        set domain($inst) [clock_port $inst]
    }
}

# serpentine order through columns, so each chain covers one area
proc serpentine {insts column} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($x / $column)}]
        set key [expr {$band % 2 ? -$y : $y}]
        lappend keyed [list $band $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set column [expr {50 * $dbu}]
set core_flops {}
set mac_flops {}
set reg_flops {}
foreach flop $flops {
    switch $domain($flop) {
        clk_core { lappend core_flops $flop }
        clk_mac { lappend mac_flops $flop }
        clk_reg { lappend reg_flops $flop }
        default { error "[$flop getName] is clocked by $domain($flop)" }
    }
}

# chains 0 to 5 share clk_core evenly, 6 and 7 take clk_mac and clk_reg
set core_flops [serpentine $core_flops $column]
set chains {}
set total [llength $core_flops]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    set first [expr {$chain * $total / $scan_chains_core}]
    set last [expr {($chain + 1) * $total / $scan_chains_core - 1}]
    lappend chains [lrange $core_flops $first $last]
}
lappend chains [serpentine $mac_flops $column]
lappend chains [serpentine $reg_flops $column]

set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    # end next to scan_out, on a flop that may end a chain
    lassign [$scan_out getFirstPinLocation] found out_x out_y
    lassign [[lindex $chain 0] getLocation] head_x head_y
    lassign [[lindex $chain end] getLocation] tail_x tail_y
    if {abs($head_x - $out_x) + abs($head_y - $out_y) < abs($tail_x - $out_x) + abs($tail_y - $out_y)} {
        set chain [lreverse $chain]
    }
    # The head and the tail time against scan_in and scan_out, and the port
    # budgets count from the mean clock arrival: in run route-8a the head
    # of a chain sat behind the prefetch slots' clock gate and took its
    # clock 0.955 ns after the mean at the slow corner (limit 0.5 ns). Both
    # ends are therefore flops with no clock gate in front, the nearest to
    # each end, where the chain has one.
    set end [expr {[llength $chain] - 1}]
    while {$end >= 0 && !([may_end_chain [lindex $chain $end]] && ![behind_gate [lindex $chain $end]])} {
        incr end -1
    }
    if {$end < 0} {
        set end [expr {[llength $chain] - 1}]
        while {$end >= 0 && ![may_end_chain [lindex $chain $end]]} {
            incr end -1
        }
    }
    if {$end < 0} {
        error "chain $index has no flop that may end it"
    }
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
    set head 0
    while {$head < [llength $chain] - 1 && [behind_gate [lindex $chain $head]]} {
        incr head
    }
    if {$head == [llength $chain] - 1} {
        set head 0
    }
    set chain [concat [list [lindex $chain $head]] [lreplace $chain $head $head]]
    set chain [first_stages_ahead $chain]

    # scan_in to the head, Q to SCD along the chain, the tail to scan_out
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
    }
    set previous [$scan_in getNet]
    foreach flop $chain {
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop]
    }
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tied
        }
    }
    puts [format "scan chain %d: %d flops on %s, head %s%s, tail %s%s" $index [llength $chain] \
        $domain([lindex $chain 0]) [[lindex $chain 0] getName] \
        [expr {[behind_gate [lindex $chain 0]] ? " (behind a clock gate)" : ""}] \
        [[lindex $chain end] getName] [expr {[behind_gate [lindex $chain end]] ? " (behind a clock gate)" : ""}]]
    incr index
}
