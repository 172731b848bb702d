set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

proc channel_centre {port} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set low [[[macro_of u_fifo_${port}_rd] getBBox] yMax]
    set high [[[macro_of u_fifo_${port}_wr] getBBox] yMin]
    return [expr {($low + $high) / 2.0 / $dbu}]
}

# snoop ports face their own channel, the core clock the middle one
foreach port {cpu dsp mot} {
    set centre [channel_centre $port]
    set_io_pin_constraint -pin_names [port_names snp_${port}_*] \
        -region left:[expr {$centre - 100}]-[expr {$centre + 100}]
}
set centre [channel_centre dsp]
set_io_pin_constraint -pin_names [port_names {clk_core rst_core_n}] \
    -region left:[expr {$centre - 10}]-[expr {$centre + 10}]

# frame stream east, level with the frame-buffer channel
set low [[[macro_of u_frame_buffer_0] getBBox] yMax]
set high [[[macro_of u_frame_buffer_1] getBBox] yMin]
set centre [expr {($low + $high) / 2.0 / $dbu}]
set_io_pin_constraint -pin_names [port_names {fs_* clk_mac rst_mac_n}] \
    -region right:[expr {$centre - 60}]-[expr {$centre + 60}]

# register and test ports south, below the register block
set west [expr {[[[macro_of u_frame_buffer_0] getBBox] xMin] / double($dbu)}]
set east [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set_io_pin_constraint -pin_names [port_names {reg_* test_mode scan_en scan_in* scan_out* clk_reg rst_reg_n}] \
    -region bottom:$west-$east

# No south pin under a TopMetal1 strap: the grid's via stack from the Metal1
# rail at the die edge up to each strap covers Metal2 there, and in run
# route-8a it shorted reg_wdata[0] and reg_wdata[7] to VSS and set M2.a and
# M2.b markers beside two pins. The straps' centres lie a quarter pitch from
# the west edge and half a pitch apart (37.5 um + k * 75 um in route-8a);
# each keeps its width plus 1 um on either side free of pins.
set excluded {}
set half_width [expr {$topmetal1_strap_width / 2.0 + 1.0}]
for {set centre [expr {$topmetal1_strap_pitch / 4.0}]} {$centre < $east} {set centre [expr {$centre + $topmetal1_strap_pitch / 2.0}]} {
    if {$centre + $half_width < $west} continue
    lappend excluded -exclude bottom:[expr {$centre - $half_width}]-[expr {$centre + $half_width}]
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks {*}$excluded
