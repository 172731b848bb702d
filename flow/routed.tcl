# Shared set-up and procedures of the stages that work on the routed block
# (flow/antenna.tcl and flow/eco.tcl), sourced after the block is read.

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

# Extraction runs in a session of its own (flow/extract.tcl), since in the
# session that goes on editing it would strip the router's minimum-area
# patches from the database.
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

# Cells that earlier stages named go on counting from the highest index in
# the block, and the gate pins that have had a diode are read from the
# antenna stage's list, so that a later round gives such a pin a buffer.
foreach inst [$block getInsts] {
    if {[regexp {^routed_antenna_diode_([0-9]+)$} [$inst getName] -> index] && $index > $antenna_diode_count} {
        set antenna_diode_count $index
    }
    if {[regexp {^routed_antenna_buffer_([0-9]+)$} [$inst getName] -> index] && $index > $antenna_buffer_count} {
        set antenna_buffer_count $index
    }
}
proc write_antenna_pins {path} {
    set out [open $path w]
    foreach pin [lsort [dict keys $::antenna_diode_pins]] {
        puts $out $pin
    }
    close $out
}
proc read_antenna_pins {path} {
    set in [open $path]
    foreach pin [split [string trim [read $in]] \n] {
        if {$pin ne ""} {
            dict set ::antenna_diode_pins $pin 1
        }
    }
    close $in
}
