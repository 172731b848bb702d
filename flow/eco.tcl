source flow/load.tcl
read_db $build/5_route.odb
source flow/layer_rc.tcl
source flow/route_over_macros.tcl
set ::clock_tree_built 1
read_sdc constraints/btu_func.sdc

# scan_en and test_mode stay free in the flow, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_dont_use $repair_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
# the route stage's layer adjustments, so that the guides of the ECO's
# global route leave the detailed router the same room as the route stage's
# (the round of run route-8e had none; its global route ended congested,
# GRT-0115, and its detailed route did not finish)
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-Metal5 $upper_adjustment
close_layers_over_macros
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Timing rounds on the routed block
# A round runs only on a setup or hold miss of the extracted block. Setup is
# repaired by resizing and pin swaps alone: the rounds of runs route-12e,
# route-12x and route-14e also buffered and repaired slew across the block,
# rerouted 250 nets or more and ended with router faults or worse setup.
# In run route-17 three endpoints behind the packer's grant-to-mark chain
# (u_packer.marked[59] and two more) read -0.850 ns after the antenna diodes,
# on one-drive gates (nor3_1, and2_1) of 0.85 to 0.92 ns.
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
set eco_setup_margin 0.1
set eco_hold_margin 0.05
# A gate on a failing setup path whose own delay reaches this (slow corner,
# ns) drives a long net by itself: it gets a buffer beside it.
set eco_weak_driver_delay 1.0

# Timing ECO on the routed block
# The last setup, hold, slew and capacitance misses that extraction shows on
# the routed block are repaired on the extracted parasitics: the resizer reads
# the SPEF of each net that it leaves alone and a placement estimate for each
# net that it edits. The nets that the repair touched lose their wires and the
# detailed router routes them again; the other nets keep their wires.
# Extraction runs in a session of its own (flow/extract.tcl), since in this
# one it would strip the router's minimum-area patches from the database.
proc extract_routed {name} {
    global build
    file mkdir $build/logs
    file delete $build/$name.spef
    write_db $build/$name.odb
    set ::env(EXTRACT_DB) $build/$name.odb
    set ::env(EXTRACT_SPEF) $build/$name.spef
    set failed [catch {exec openroad -no_init -exit flow/extract.tcl >& $build/logs/$name.extract.log} message]
    unset ::env(EXTRACT_DB) ::env(EXTRACT_SPEF)
    file delete $build/$name.odb
    if {$failed || ![file exists $build/$name.spef]} {
        error "extraction of $name failed ($message), see $build/logs/$name.extract.log"
    }
    read_routed_parasitics $build/$name.spef
}

# The resizer refuses parasitics that an edit has made stale (EST-0104, seen
# after remove_fillers), so they are read again after each such edit.
proc read_routed_parasitics {spef} {
    set ::routed_spef $spef
    estimate_parasitics -placement
    read_corner_spef $spef
}

# pins, places and masters of every signal net, to find the nets that an
# edit touched (a resized cell's pins have other shapes: kept wires of such a
# net stopped the router with DRT-0206, 'pin not visited')
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] \
                [[$inst getMaster] getName] [$inst getOrient]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# Antennas of the routed block
# The diodes that go in at global route leave nets that the detailed route
# wires differently: run route-16 ended with 118 nets over the ratio (30 of
# them on the scan flops of the packer's frame-buffer write data), where
# the global route had left 3. A repair of the whole block after the route
# moved cells and left 20,076 router faults (run route-8). Here each gate
# that check_antennas names gets one diode beside it, every other cell is
# locked while the diodes are legalized, and the detailed router joins each
# diode to its net, which keeps its wires. On route-16's block one round left
# 5 of the 118 nets and the second none, with setup at +0.313 ns against
# +0.331. Rerouting those nets from scratch instead needed three rounds
# (6 and 2 nets left after the first two) and took setup to -0.091 ns, on
# detours of rerouted fanout nets. A net that is still over the ratio after
# the first round is rerouted, with its diodes: in run route-17 the second
# diode of a hold buffer's input joined the net away from the Metal2 island
# that broke the rule, and the ratio rose from 294.5 to 312.5.
#
# In run route-19 the scan input of u_config.payload_limit[1] stayed over
# the ratio (355 to 401 against 200) through three rounds and three diodes:
# the router joined it to a 453 um Metal2 trunk of its net and the diodes to
# that trunk through Metal3 only. In the last round a pin that already has a
# diode gets a buffer beside it instead (sg13g2_buf_8, whose input has 3.2
# times the gate area of a flop's data pin), driving that pin alone, and its
# net is rerouted.
set antenna_diode_rounds [expr {[info exists ::env(ANTENNA_DIODE_ROUNDS)] ? $::env(ANTENNA_DIODE_ROUNDS) : 4}]

# {net {inst/pin ...}} of the gate pins with a violated rule in a check_antennas report
proc antenna_faults {report} {
    set found {}
    set net ""
    set pin ""
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {$pin ne "" && [string match *VIOLATED* $line]} {
            if {!([dict exists $found $net] && $pin in [dict get $found $net])} {
                dict lappend found $net $pin
            }
        }
    }
    close $in
    return $found
}

set antenna_diode_count 0
set antenna_buffer_count 0
set antenna_diode_pins {}
proc repair_routed_antennas {rounds name} {
    global reports fill_cells route_passes antenna_diode_count antenna_buffer_count antenna_diode_pins
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set buffer [[ord::get_db] findMaster sg13g2_buf_8]
    set count 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set report $reports/${name}_$round.rpt
        check_antennas -report_file $report
        set faults [antenna_faults $report]
        set gates 0
        dict for {net_name pins} $faults {
            incr gates [llength $pins]
        }
        puts "antenna round $round: [dict size $faults] nets, $gates gates over the ratio"
        if {[dict size $faults] == 0} {
            return $count
        }
        remove_fillers
        route_over_macros global_route -start_incremental
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        dict for {net_name pins} $faults {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "antenna report names net $net_name, which the block does not have"
            }
            set buffered 0
            foreach pin $pins {
                set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL"} {
                    error "antenna report names cell $inst_name, which the block does not have"
                }
                set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
                if {$iterm eq "NULL"} {
                    error "antenna report names pin $pin, which the block does not have"
                }
                if {$round == $rounds && [dict exists $antenna_diode_pins $pin]} {
                    # last round, and a diode did not help: the pin gets a
                    # buffer of its own
                    set index [incr antenna_buffer_count]
                    set pin_net [odb::dbNet_create $block routed_antenna_net_$index]
                    set cell [odb::dbInst_create $block $buffer routed_antenna_buffer_$index]
                    $cell setLocation {*}[$inst getLocation]
                    $cell setPlacementStatus PLACED
                    $iterm disconnect
                    $iterm connect $pin_net
                    [$cell findITerm A] connect $net
                    [$cell findITerm X] connect $pin_net
                    incr buffered
                    puts "antenna round $round: $pin still over the ratio after a diode, buffer routed_antenna_buffer_$index"
                    continue
                }
                incr count
                set cell [odb::dbInst_create $block $diode routed_antenna_diode_[incr antenna_diode_count]]
                $cell setLocation {*}[$inst getLocation]
                $cell setPlacementStatus PLACED
                [$cell findITerm A] connect $net
                dict set antenna_diode_pins $pin 1
            }
            if {($round > 1 || $buffered) && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        # In run route-17 one diode of 107 found no site within 40 um (DPL-0036)
        detailed_placement -max_displacement {500 400}
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose
        global_connect
        route_over_macros global_route -end_incremental -allow_congestion
        detailed_route -output_drc $reports/${name}_drc_$round.rpt \
            -droute_end_iter $route_passes -verbose 1
        filler_placement $fill_cells
        global_connect
    }
    set report $reports/${name}_[expr {$rounds + 1}].rpt
    check_antennas -report_file $report
    puts "antenna rounds done: [dict size [antenna_faults $report]] nets still over the ratio, $antenna_buffer_count buffers"
    return $count
}
if {$antenna_diode_rounds > 0} {
    puts "routed antenna diodes: [repair_routed_antennas $antenna_diode_rounds routed_antenna]"
}

extract_routed 5_3_eco_before
set stage eco_before
source flow/timing_summary.tcl
# nets of the macro inputs over their slew limit, and nets of any pin over
# its capacitance limit
# In run route-17 the read enable of frame buffer 1 (B_MEN, 0.647 ns against
# 0.595 ns) also reached an or2 of the frame output 400 um away. In run
# route-22 three register outputs stayed over the library's 300 fF (the
# worst 326 fF) after the detailed route, where global routing had read
# them under the limit at the last electrical repair; sign-off failed on
# them. Only such nets are repaired, everything else is held, and
# repair_design keeps a margin of 10% so that the rerouted net stays under
# the limit.
proc violator_nets {report check macros_only} {
    report_check_types $check -violators > $report
    set block [ord::get_db_block]
    set nets {}
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin]} continue
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} {
            error "violator report $report: no instance $inst_name"
        }
        if {$macros_only && ![[$inst getMaster] isBlock]} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && $net ni $nets} {
            lappend nets $net
        }
    }
    close $in
    return $nets
}
proc macro_slew_nets {report} {
    return [violator_nets $report -max_slew 1]
}
proc electrical_nets {stage} {
    global reports
    set nets [macro_slew_nets $reports/${stage}_macro_slew.txt]
    foreach net [violator_nets $reports/${stage}_capacitance.txt -max_capacitance 0] {
        if {$net ni $nets} {
            lappend nets $net
        }
    }
    return $nets
}
# Weak drivers of long nets on failing setup paths
# Resizing cannot help a gate that is already at its largest size, and a
# rising nor3 drives through three series transistors. In route-30's global
# route the second repair round moved the first repeater of the net from
# _45031_ (sg13g2_nor3_2, frame output) to u_frame_out.fb_read_enable[0]
# 277 um away, and the gate's own delay rose to 2.66 ns (clk_mac -0.772
# ns). Such a gate gets a sg13g2_buf_8 beside it that takes all its loads,
# so that it drives a few femtofarads and the buffer drives the wire.
proc isolate_weak_drivers {report} {
    global eco_weak_driver_delay
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -digits 3 > $report
    set done {}
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {![regexp {^\s+([0-9.]+)\s+[-0-9.]+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)\s*$} $line -> delay inst_name pin master]} continue
        if {$delay < $eco_weak_driver_delay || [string match *buf* $master] || [string match *dlygate* $master]} continue
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} {
            error "weak-driver report $report: no instance $inst_name"
        }
        if {[[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || "$inst_name/$pin" in $done || [$net getSigType] in {CLOCK RESET}} continue
        lappend done "$inst_name/$pin"
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [$inst getLocation] x y
        }
        puts [format "weak driver %s/%s (%s, %.3f ns): buffered beside it" $inst_name $pin $master $delay]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_pins [iterm_name $iterm]]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name weak_buf -net_name weak_net
    }
    close $in
    return [llength $done]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A net that the repair leaves as it was (same pins, same driver) gets a
# sg13g2_buf_8 beside its driver that drives all its loads. The resizer
# judges a net by a placement estimate: a routed net longer than that
# estimate stays over the limit. In run route-29 round 1 left _45039_/Y at
# the limit (303.5 fF at sign-off), and a second round reported the net
# repaired with no cell added or resized.
proc repair_slew_of {nets} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set before {}
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "net [$net getName] over a limit has no driving cell"
        }
        dict set before [$net getName] [list [llength [$net getITerms]] [[[$driver getInst] getMaster] getName]]
    }
    set free {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            dict set free [[$iterm getInst] getName] 1
        }
    }
    set held {}
    foreach net [$block getNets] {
        if {$net ni $nets && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    foreach inst [$block getInsts] {
        if {![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    repair_design -slew_margin 10 -cap_margin 10
    foreach object $held {
        $object setDoNotTouch 0
    }
    set buffered 0
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {[list [llength [$net getITerms]] [[[$driver getInst] getMaster] getName]] ne [dict get $before [$net getName]]} continue
        lassign [$driver getAvgXY] found x y
        if {!$found} {
            lassign [[$driver getInst] getLocation] x y
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_pins [iterm_name $driver]]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name limit_buf -net_name limit_net
        incr buffered
    }
    puts "nets over a limit: [llength $nets], [expr {[llength $nets] - $buffered}] repaired by the resizer, $buffered buffered beside their driver"
}

set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set slew_nets [electrical_nets eco_before]
puts [format "routed block before the ECO: setup %.3f ns, hold %.3f ns, %d nets over a macro input's slew limit or a capacitance limit" \
    $setup_wns $hold_wns [llength $slew_nets]]

for {set round 1} {$round <= $eco_rounds && ($setup_wns < 0 || $hold_wns < 0 || [llength $slew_nets])} {incr round} {
    set before [net_shapes]
    remove_fillers
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    read_routed_parasitics $routed_spef
    if {[llength $slew_nets]} {
        repair_slew_of $slew_nets
    }
    if {$setup_wns < 0} {
        puts "eco round $round: [isolate_weak_drivers $reports/eco_${round}_weak_drivers.txt] weak drivers buffered"
        repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap"
    }
    if {$hold_wns < 0} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }

    # only new and resized cells move: the others are locked while the
    # new ones are legalized (unlocked, every cell moved by 3 um on average)
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {500 400}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # nets whose pins changed or moved lose their detailed wires
    set after [net_shapes]
    set touched 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "eco round $round: $touched nets touched"
    # fresh guides for every net; the routed ones keep their wires
    route_over_macros global_route -allow_congestion
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/eco_drc_$round.rpt -drc_report_iter_step 1 \
        -droute_end_iter $route_passes -verbose 1
    if {$antenna_diode_rounds > 0} {
        puts "routed antenna diodes after round $round: [repair_routed_antennas $antenna_diode_rounds eco_${round}_antenna]"
    }

    extract_routed 5_3_eco_$round
    set stage eco_$round
    source flow/timing_summary.tcl
    set setup_wns [sta::worst_slack -max]
    set hold_wns [sta::worst_slack -min]
    set slew_nets [electrical_nets eco_$round]
    puts [format "eco round %d: setup %.3f ns, hold %.3f ns, %d nets over a macro input's slew limit or a capacitance limit" \
        $round $setup_wns $hold_wns [llength $slew_nets]]
}

write_db $build/5_3_eco.odb
