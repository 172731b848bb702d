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
# the listing is written from the session's database unless one is given
proc verify_patch {label {listing ""}} {
    global work liberty base build
    if {$listing eq ""} {
        set listing $work/layout_$label.txt
        write_listing $listing
    }
    exec python3 -u scripts/eco_patch.py --verify --liberty {*}$liberty --base $base/1_synth.v --eco $build/1_synth.v \
        --layout $listing --work $work/proofs_$label --inserted scan_out* >@ stdout 2>@ stderr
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
# Each round's routed database is kept with its figures, and the best
# round is handed on (below): in run eco-6 the third extraction read
# -1.878 ns against -0.073 ns before it, on a base net far from the patch
# that the router had rerouted at twice its length.
set round 0
set round_figures {}
while 1 {
    extract_routed $work/routed_$round
    set figures [list [sta::worst_slack -max] [sta::worst_slack -min] \
        [llength [limit_fault_nets $::reports/eco_limit_faults_$round.txt]]]
    puts [format "extracted after round %d: setup %.3f ns, hold %.3f ns, %d nets over a limit of the kit" $round {*}$figures]
    write_db $work/round_$round.odb
    write_listing $work/layout_round_$round.txt
    dict set round_figures $round [list {*}$figures $routed_spef [count_cells] [dict size $rerouted_nets]]
    if {$round >= $eco_rounds} break
    incr round
    remove_fillers
    read_routed_parasitics
    legalize [repair_eco extracted]
    check_limit "round $round"
    set rerouted [unroute_touched]
    puts "round $round: [llength $rerouted] nets to route"
    if {![llength $rerouted]} {
        # nothing changed: the routed database of the previous round stands
        break
    }
    route_over_macros global_route -allow_congestion
    detail_route_eco $round
}

# The best round: no net over a limit of the kit first, then the larger of
# the worst setup and hold slack; a later round wins a tie within 5 ps.
proc round_score {figures} {
    lassign $figures setup hold faults
    return [list [expr {$faults > 0 ? 0 : 1}] [expr {min($setup, $hold)}]]
}
set best [lindex [dict keys $round_figures] end]
foreach candidate [lreverse [dict keys $round_figures]] {
    lassign [round_score [dict get $round_figures $candidate]] clean slack
    lassign [round_score [dict get $round_figures $best]] best_clean best_slack
    if {$clean > $best_clean || ($clean == $best_clean && $slack > $best_slack + 0.005)} {
        set best $candidate
    }
}
lassign [dict get $round_figures $best] setup hold faults routed_spef counts touched_total
puts [format "round %d is handed on: setup %.3f ns, hold %.3f ns, %d nets over a limit of the kit" $best $setup $hold $faults]
verify_patch routed $work/layout_round_$best.txt

# the cell list
lassign $counts added removed moved resized
set out [open $cell_list w]
puts $out "# written by flow/eco_functional.tcl from $base/6_final.odb and $build/1_synth.v"
puts $out [format "# %d added, %d moved, %d resized, %d removed; %d nets rerouted" [llength $added] \
    [llength $moved] [llength $resized] [llength $removed] $touched_total]
puts $out "# change, instance, master, placed origin x and y in um (the lower left corner, as DEF places it), orientation (OpenDB names: R0 is DEF N, MX is DEF FS)"
set masters_of_best {}
set places_of_best {}
set in [open $work/layout_round_$best.txt]
while {[gets $in line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "I"} {
        dict set masters_of_best [lindex $fields 1] [lindex $fields 2]
        dict set places_of_best [lindex $fields 1] [lrange $fields 5 7]
    }
}
close $in
foreach {change names} [list added $added moved $moved resized $resized] {
    foreach name $names {
        if {![dict exists $masters_of_best $name]} {
            error "$name of the cell list is not in the listing of round $best"
        }
        if {[llength [dict get $places_of_best $name]] != 3} {
            error "$name has no placed origin and orientation in the listing of round $best"
        }
        puts $out "$change $name [dict get $masters_of_best $name] [join [dict get $places_of_best $name] { }]"
    }
}
close $out

# views and timing of the round handed on, in a session of its own
# (flow/eco_final.tcl), since this one holds the last round's database
file copy -force $routed_spef $build/6_final.spef
set ::env(ECO_FINAL_DB) $work/round_$best.odb
exec openroad -no_init -exit flow/eco_final.tcl >@ stdout 2>@ stderr
unset ::env(ECO_FINAL_DB)
puts "functional eco: [expr {[clock seconds] - $start_time}] s"
