source flow/load.tcl
source flow/eco_patch.tcl
set base $::env(BASE_BUILD_DIR)
set work $build/eco
file mkdir $work $build/logs
read_db $base/6_final.odb
source flow/layer_rc.tcl
source flow/route_over_macros.tcl
source flow/clock_taps.tcl
set ::clock_tree_built 1
read_sdc constraints/btu_func.sdc
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set cell_limit [expr {[info exists ::env(ECO_CELL_LIMIT)] ? $::env(ECO_CELL_LIMIT) : 200}]
# cells of the limit kept free of base-cell resizing for the repairs' own
# buffers and sizes (flow/eco_patch.tcl, repair_eco)
set eco_cell_reserve 40
set cell_list [expr {[info exists ::env(ECO_CELL_LIST)] ? $::env(ECO_CELL_LIST) : "eco/cells.txt"}]
set eco_rounds [expr {[info exists ::env(ECO_LAYOUT_ROUNDS)] ? $::env(ECO_LAYOUT_ROUNDS) : 2}]
# ECO_BASE_PARASITICS=1: the repairs before the detailed route read the
# untouched nets' parasitics from the base's extraction (flow/eco_patch.tcl,
# read_base_parasitics); off by default, see run eco-5
set base_parasitics [expr {[info exists ::env(ECO_BASE_PARASITICS)] ? $::env(ECO_BASE_PARASITICS) : 0}]
set start_time [clock seconds]

# routing as in the route stage
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-Metal5 $upper_adjustment
close_layers_over_macros

# functional patch from the two synthesized netlists
set liberty [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram}_slow_1p08V_125C.lib]
proc verify_patch {label} {
    global work liberty base build
    write_listing $work/layout_$label.txt
    exec python3 -u scripts/eco_patch.py --verify --liberty {*}$liberty --base $base/1_synth.v --eco $build/1_synth.v \
        --layout $work/layout_$label.txt --work $work/proofs_$label --inserted scan_out* >@ stdout 2>@ stderr
}
write_listing $work/layout_base.txt
exec python3 -u scripts/eco_patch.py --liberty {*}$liberty --base $base/1_synth.v --eco $build/1_synth.v \
    --layout $work/layout_base.txt --patch $work/patch.tcl --work $work/proofs --inserted scan_out* \
    >@ stdout 2>@ stderr

set places_before [places]
set shapes_before [net_shapes]
set wires_before [wire_signatures]
check_antennas -report_file $reports/eco_functional_antenna_base.rpt
set base_antenna_nets [dict keys [antenna_faults $reports/eco_functional_antenna_base.rpt]]
remove_fillers

# new cells and rewired pins
# The cells of the replaced logic stay where they are, with nothing on
# their outputs, so that every cell of the base layout keeps its name and
# place and the frozen check needs no name that the next base layout would
# change.
source $work/patch.tcl
puts "patch: [llength $eco_added] cells added"
foreach name [changed_nets $shapes_before] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        puts "output [iterm_name [lindex [$net getITerms] 0]] left without a load"
        [lindex [$net getITerms] 0] disconnect
        odb::dbNet_destroy $net
    }
}

# clock leaves and scan chains of the new flops
set domain {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
        dict set domain $inst [clock_root [[$inst findITerm CLK] getNet]]
    }
}
foreach {name source} $eco_flops {
    set flop [$block findInst $name]
    set leaf [attach_clock $flop $source]
    dict set domain $flop [clock_root $leaf]
    puts "clock of $name: leaf [$leaf getName] below $source, [expr {[llength [$leaf getITerms]] - 1}] sinks"
}
foreach {name source} $eco_flops {
    set flop [$block findInst $name]
    lassign [insert_in_chain $flop [dict keys $domain] $domain] previous next
    puts "scan of $name: between [$previous getName] and [$next getName]"
}
legalize

# Repairs of the ECO's own nets, with the margins (setup, hold) of each
# kind of parasitics. Setup reads worse on placement estimates and global
# routes than extracted. Hold is not repaired on the global routes, whose
# estimate of the clock nets showed 1,234 false hold misses across the base
# layout.
set eco_margins {placement {0.4 0.05} global_route {0.2 {}} extracted {0.1 0.02}}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_dont_use $repair_dont_use
set_max_transition $repair_max_transition [current_design]
estimate_parasitics -placement
if {$base_parasitics} {
    read_base_parasitics
}
legalize [repair_eco placement]
check_limit placement
verify_patch patched

# global route of the touched nets
set shapes_routed $shapes_before
set touched [unroute_touched]
puts "nets to route: [llength $touched]"
route_over_macros global_route -allow_congestion

# Repair on the global routes
# The placement estimate misses the detours round the frame buffers that
# the global router takes. Repaired on that estimate alone, the ECO on
# route-14's layout lost 4.02 ns of setup on the idle count once routed.
estimate_parasitics -global_routing
if {$base_parasitics} {
    read_base_parasitics
}
legalize [route_over_macros repair_eco global_route]
check_limit "global route"
set rerouted [unroute_touched]
if {[llength $rerouted]} {
    puts "nets to route after the repair: [llength $rerouted]"
    route_over_macros global_route -allow_congestion
}

set diode_count 0
detail_route_eco 0

# Repair rounds on extracted parasitics
# They end once a round changes nothing. The detailed router also moves
# wires of nets that the ECO did not touch, and in run eco-1 one of them
# came out over its capacitance limit, so a round runs whatever the slack.
set round 0
while 1 {
    extract_routed $work/routed_$round
    puts [format "extracted after round %d: setup %.3f ns, hold %.3f ns" $round [sta::worst_slack -max] [sta::worst_slack -min]]
    if {$round >= $eco_rounds} break
    incr round
    remove_fillers
    read_routed_parasitics
    legalize [repair_eco extracted]
    check_limit "round $round"
    set rerouted [unroute_touched]
    puts "round $round: [llength $rerouted] nets to route"
    if {![llength $rerouted]} {
        filler_placement $fill_cells
        global_connect
        break
    }
    route_over_macros global_route -allow_congestion
    detail_route_eco $round
}
verify_patch routed

# every signal net with a load is routed
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "[llength $unrouted] nets are not routed, such as [lindex $unrouted 0]"
}

# the cell list
lassign [count_cells] added removed moved resized
set touched_total [dict size $rerouted_nets]
set out [open $cell_list w]
puts $out "# written by flow/eco_functional.tcl from $base/6_final.odb and $build/1_synth.v"
puts $out [format "# %d added, %d moved, %d resized, %d removed; %d nets rerouted" [llength $added] \
    [llength $moved] [llength $resized] [llength $removed] $touched_total]
foreach {change names} [list added $added moved $moved resized $resized] {
    foreach name $names {
        puts $out "$change $name [[[$block findInst $name] getMaster] getName]"
    }
}
close $out

# views and timing as in the final stage
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
file copy -force $routed_spef $build/6_final.spef
# the copy keeps the extraction's date, which is older than the database
# just written, and the views refuse a SPEF older than its database (run
# route-19e); the extraction is of the final wires, so it takes the date now
file mtime $build/6_final.spef [clock seconds]
read_corner_spef $build/6_final.spef
set stage eco_functional
source flow/timing_summary.tcl
puts "functional eco: [expr {[clock seconds] - $start_time}] s"
