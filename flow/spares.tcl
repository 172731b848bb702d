set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

source flow/scan_common.tcl

# cluster centres of one region
# Lloyd's iterations on the placed cells of the region, from a grid of
# starting points over its box, so that each cluster serves about the
# same number of cells and the centres follow where the logic lies.
proc cluster_centres {region count} {
    set box [lindex [$region getBoundaries] 0]
    set width [expr {double([$box xMax] - [$box xMin])}]
    set height [expr {double([$box yMax] - [$box yMin])}]
    set columns [expr {max(1, min($count, round(sqrt($count * $width / $height))))}]
    set rows [expr {int(ceil(double($count) / $columns))}]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        set column [expr {$index % $columns}]
        set row [expr {$index / $columns}]
        set in_row [expr {min($columns, $count - $row * $columns)}]
        lappend centres [list [expr {[$box xMin] + ($column + 0.5) * $width / $in_row}] \
            [expr {[$box yMin] + ($row + 0.5) * $height / $rows}]]
    }
    set points {}
    foreach inst [[[ord::get_db_block] findGroup [$region getName]] getInsts] {
        lassign [$inst getLocation] x y
        lappend points [list $x $y]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        array unset members
        array unset x_sum
        array unset y_sum
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            set index 0
            foreach centre $centres {
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            incr members($best)
            set x_sum($best) [expr {[info exists x_sum($best)] ? $x_sum($best) + $x : $x}]
            set y_sum($best) [expr {[info exists y_sum($best)] ? $y_sum($best) + $y : $y}]
        }
        set moved {}
        set index 0
        foreach centre $centres {
            if {[info exists members($index)]} {
                set centre [list [expr {double($x_sum($index)) / $members($index)}] [expr {double($y_sum($index)) / $members($index)}]]
            }
            lappend moved $centre
            incr index
        }
        set centres $moved
    }
    return $centres
}

# clocks of a region's clusters
# Each clock with more than 100 flops in the region gets clusters in
# proportion to its flops, at least one, taken by the clusters with the
# largest share of that clock's flops within 150 um; the rest take the
# clock that most flops near them use.
proc cluster_clocks {region centres} {
    set totals {}
    set near {}
    foreach centre $centres {
        lappend near {}
    }
    foreach inst [[[ord::get_db_block] findGroup [$region getName]] getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
        set clock [clock_port $inst]
        dict incr totals $clock
        lassign [$inst getLocation] flop_x flop_y
        set index 0
        foreach centre $centres {
            lassign $centre x y
            if {abs($flop_x - $x) + abs($flop_y - $y) <= 150 * $::dbu} {
                set votes [lindex $near $index]
                dict incr votes $clock
                lset near $index $votes
            }
            incr index
        }
    }
    set clocks [lrepeat [llength $centres] {}]
    set flops [tcl::mathop::+ {*}[dict values $totals]]
    set ranked [lsort -stride 2 -index 1 -integer -increasing $totals]
    foreach {clock count} [lrange $ranked 0 end-2] {
        if {$count <= 100} continue
        set wanted [expr {max(1, round([llength $centres] * double($count) / $flops))}]
        set shares {}
        set index 0
        foreach votes $near {
            set all [expr {[dict size $votes] ? [tcl::mathop::+ {*}[dict values $votes]] : 0}]
            if {$all && [dict exists $votes $clock] && [lindex $clocks $index] eq ""} {
                lappend shares [list $index [expr {double([dict get $votes $clock]) / $all}]]
            }
            incr index
        }
        foreach share [lrange [lsort -real -decreasing -index 1 $shares] 0 [expr {$wanted - 1}]] {
            lset clocks [lindex $share 0] $clock
        }
    }
    set index 0
    foreach votes $near {
        if {[lindex $clocks $index] eq ""} {
            if {![dict size $votes]} {
                error "no flop within 150 um of spare cluster $index in [$region getName]"
            }
            lset clocks $index [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        }
        incr index
    }
    return $clocks
}

# Cells of a cluster are laid in rows 24 um wide around its centre, so
# that the legalizer moves them little: piled on one point, a cluster in the
# frame output's 70 um strip spread into the packer's channel.
proc spare_cell {master name group x y} {
    global block_x block_y block_width
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    if {$block_x + $width > $x + $block_width / 2} {
        set block_x [expr {$x - $block_width / 2}]
        set block_y [expr {$block_y + [[$inst getMaster] getHeight]}]
    }
    set x $block_x
    set y $block_y
    set block_x [expr {$block_x + $width}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    $group addInst $inst
    [$group getRegion] addInst $inst
    return $inst
}

# tie nets of a cluster, at most tie_fanout loads each
proc tie_pins {prefix kind group x y pins} {
    set master [dict get {low sg13g2_tielo high sg13g2_tiehi} $kind]
    set output [dict get {low L_LO high L_HI} $kind]
    set index 0
    for {set first 0} {$first < [llength $pins]} {incr first $::tie_fanout} {
        set tie [spare_cell $master ${prefix}_[string range $master 7 end]_$index $group $x $y]
        lappend ::spare_held $tie
        set net [odb::dbNet_create [ord::get_db_block] ${prefix}_${kind}_$index]
        [$tie findITerm $output] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $::tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend ::spare_held $net
        incr index
    }
}

set spare_total 0
set spare_held {}
foreach {region_name clusters} $spare_clusters {
    set region [$block findRegion $region_name]
    set group [$block findGroup $region_name]
    set box [lindex [$region getBoundaries] 0]
    set centres {}
    foreach centre [cluster_centres $region $clusters] {
        lassign $centre x y
        set x [expr {min(max($x, [$box xMin] + 25 * $dbu), [$box xMax] - 25 * $dbu)}]
        set y [expr {min(max($y, [$box yMin] + 25 * $dbu), [$box yMax] - 25 * $dbu)}]
        lappend centres [list [expr {round($x / $site_width) * $site_width}] [expr {round($y / $row_height) * $row_height}]]
    }
    set cluster 0
    foreach centre $centres clock [cluster_clocks $region $centres] {
        lassign $centre x y
        set prefix spare_${region_name}_$cluster
        set block_width [expr {24 * $dbu}]
        set block_x [expr {$x - $block_width / 2}]
        set block_y [expr {$y - 2 * $row_height}]
        set clock_net [[$block findBTerm $clock] getNet]
        set low_pins {}
        set high_pins {}
        foreach {master count} $spare_cluster {
            for {set index 0} {$index < $count} {incr index} {
                set inst [spare_cell $master ${prefix}_[string range $master 7 end]_$index $group $x $y]
                incr spare_total
                if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
                    lappend low_pins [$inst findITerm D]
                    lappend high_pins [$inst findITerm RESET_B]
                    [$inst findITerm CLK] connect $clock_net
                    [$inst findITerm SCE] connect $scan_enable
                    continue
                }
                lappend spare_held $inst
                if {$master eq "sg13g2_antennanp"} continue
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend low_pins $iterm
                    }
                }
            }
        }
        tie_pins $prefix low $group $x $y $low_pins
        tie_pins $prefix high $group $x $y $high_pins
        puts [format "spare cluster %s at %.1f %.1f um, flops on %s" $prefix [expr {$x / $dbu}] [expr {$y / $dbu}] [$clock_net getName]]
        incr cluster
    }
}

global_connect

# repair and the tree leave the spare gates, their ties and tie nets alone
# The flops stay free, because the tree builder stops on a held sink
# (ODB-0370).
foreach object $spare_held {
    $object setDoNotTouch 1
}
puts "spare cells: $spare_total, with their ties"
