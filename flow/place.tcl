source flow/load.tcl
read_db $build/3_1_global_place.odb
source $platform/setRC.tcl
read_sdc constraints/btu_func.sdc

# scan_en and test_mode stay free in the flow, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Buffers from repair join no region, and the legalizer would push them
# out of the fences. Each cell without a region joins the nearest region
# among those of the cells it connects to, which is the region it was put
# in whenever that one qualifies. Buffers on nets that only pass through a
# region, such as the prefetch strip between the fifo column and the frame
# buffers, would otherwise fill it.
proc region_box_distance {region x y} {
    set boundary [lindex [$region getBoundaries] 0]
    set dx [expr {max([$boundary xMin] - $x, 0, $x - [$boundary xMax])}]
    set dy [expr {max([$boundary yMin] - $y, 0, $y - [$boundary yMax])}]
    return [expr {$dx + $dy}]
}

proc adopt_new_cells {} {
    set block [ord::get_db_block]
    set all_regions [$block getRegions]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set fenced 0
        foreach region $all_regions {
            if {[region_box_distance $region $x $y] == 0} {
                set fenced 1
            }
        }
        foreach outline $macros {
            if {[$outline xMin] <= $x && $x < [$outline xMax] && [$outline yMin] <= $y && $y < [$outline yMax]} {
                set fenced 1
            }
        }
        if {!$fenced} continue
        set candidates {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach pin [$net getITerms] {
                set region [[$pin getInst] getRegion]
                if {$region ne "NULL" && $region ni $candidates} {
                    lappend candidates $region
                }
            }
        }
        if {[llength $candidates] == 0} {
            set candidates $all_regions
        }
        set home ""
        set distance inf
        foreach region $candidates {
            if {[region_box_distance $region $x $y] < $distance} {
                set distance [region_box_distance $region $x $y]
                set home $region
            }
        }
        $home addInst $inst
        [lindex [$home getGroups] 0] addInst $inst
    }
}

# electrical repair, with slews held inside the 2.5 ns of the library
# so that long nets between regions are buffered
set_max_transition 1.5 [current_design]
estimate_parasitics -placement
repair_design
adopt_new_cells
detailed_placement -max_displacement {500 400}

# setup repair at the slow corner, both corners loaded
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05

# The rebuffer move strings long chains of small buffers onto side paths
# that then become critical. Every rebuffer cell driven by another one is
# removed, and the paths are repaired again by sizing alone.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
            lappend chained [$inst getName]
        }
    }
}
puts "chained rebuffer cells: [llength $chained]"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap"
}
adopt_new_cells
detailed_placement -max_displacement {500 400}
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_place.odb
write_def $build/3_place.def

source flow/timing_summary.tcl
