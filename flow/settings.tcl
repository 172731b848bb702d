# floorplan
set core_utilization 0.56
set core_aspect_ratio 1.3
set core_width 2196.00
set core_height 1689.66
set fifo_column_x 630.0
# Back-to-back SRAMs keep their n-wells 1.8 um apart (the kit's NW.b1): at
# 0.24 um the sign-off DRC of run route-1 marked both gaps.
set macro_gap 2.0
set channel_min_height 70.0
set frame_buffer_channel 130.0
set frame_output_width 70.0
set macro_halo_pins 8.0
set macro_halo_sides 4.0
set region_density_max 0.55
# regions of the east half, sized for about 48% at the floorplan
set prefetch_width 474.0
set prefetch_height 536.0
set registers_height 302.0

set tie_fanout 8
set tie_span 40.0

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set metal2_adjustment 0.2
set metal3_adjustment 0.1
set upper_adjustment 0.0
set antenna_margin 30
# a short trial route may lower the passes: make route ROUTE_PASSES=3
set route_passes [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : 24}]
# Antenna rounds after a detailed route, in the route stage and in each ECO
# round. In run route-8 the route stage's first antenna round (491 diodes on
# 335 nets) left 20,076 router faults after its pass 0, where the route had
# ended at 3, and was stopped; the cause was not read. By default the diodes
# go in at the start of the timing ECO round instead, on the wires of the
# first route, and the ECO's own detailed route takes them along.
set antenna_rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 0}]
set track_pitch_x 0.48
set track_pitch_y 0.42

# power grid
set rail_width 0.44
set metal5_strap_width 2.0
set metal5_strap_pitch 40.0
set topmetal1_strap_width 4.0
set topmetal1_strap_pitch 150.0
set topmetal2_strap_width 4.0
set topmetal2_strap_pitch 150.0

# placement
set place_density 0.65

# spare cells, a cluster of this mix at each centre (floorplan chapter,
# "Spare cells")
set spare_cluster {sg13g2_sdfrbpq_1 2 sg13g2_mux2_1 2 sg13g2_inv_1 3 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_nand3_1 1 sg13g2_nor3_1 1 sg13g2_nand4_1 1 sg13g2_nor4_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_a22oi_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_buf_2 2 sg13g2_buf_8 1 sg13g2_dlygate4sd3_1 2 sg13g2_antennanp 2}
set spare_clusters {west_cpu 8 west_dsp 8 west_mot 8 prefetch 4 packer 6 frame_output 1 registers 6}

# prefetch pending-word counts, half-perimeter of each count's registers
set prefetch_count_span 80.0
# share of a count block's rows that its cells take, the rest left to the
# region's cells that it covers (the region is at 47.5% at the floorplan)
set count_block_fill 0.5
# height of the placement blockage over the mouth of the strip beside frame
# buffer 0, north of the prefetch region, from placement on (um)
set strip_mouth_blockage 40.0

# scan
set scan_chains_core 6

# clock tree
# Tree buffers. The builder makes the root of each tree, the buffers of its
# last H-tree level and its latency chains from the root buffer, and the
# sink clusters' buffers from the sink buffer. With sg13g2_buf_16 and
# sg13g2_buf_8 there (run route-20) the tree had 1,304 sg13g2_buf_16 cells,
# eight of them behind each 32-flop clock gate of the prefetch slots, each
# driving four flops, and 536 dummy loads, which balance by adding
# capacitance. Trials on route-20's placement (run cts-2): root buffer
# sg13g2_buf_8, sink buffer sg13g2_buf_4 and no dummy loads cut the tree's
# cell area from 95,700 to 57,600 um2 and its power (slow corner,
# placement estimates) from 24.1 to 17.4 mW, with no clock net over the
# fanout limit; sg13g2_buf_4 as root buffer, or 200 to 300 um between
# buffers, left clock pins over the slew limit or nets over the fanout limit.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_sink_buffer sg13g2_buf_4
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 150
set sram_clock_buffer sg13g2_buf_8
# The SRAM model's hold time on its inputs is 0.37 to 0.46 ns at the fast
# corner with a sharp clock edge (A_DIN; A_ADDR, B_ADDR and the enables
# alike), while a register at the pin launches about 0.1 ns after its own
# clock. With fast-corner leads of 0.24 to 0.41 ns (run route-20 and its
# tree stage), hold repair put about 270 hold buffers on SRAM inputs,
# although those inputs had 5.3 ns of setup slack or more at the slow
# corner. The taps therefore aim at a lead of 1.2 ns at the slow corner and
# move earlier until the fast-corner lead is at least sram_hold_lead_fast.
set sram_clock_lead 1.2
set sram_hold_lead_fast 0.45
set sram_lead_min_slow 0.3
set sram_lead_min_fast 0.1
# lead kept above the limits at the tree, for the routed clock wires
set sram_lead_margin 0.2
set tap_buffer_delay 0.15
set eco_free_slots 8
# clock-pin slew that the timing ECO splits a clock leaf above, at the slow
# corner; the specification's limit is 150 ps at the typical corner, and in
# run route-7 the slow corner's clock-pin slews were about 1.15 times those
# at the typical one. Sink groups farther than the radius from the leaf's
# driver get a buffer of their own.
set clock_pin_slew_limit 0.12
set clock_split_radius 60.0
# port registers within this of their clock's mean at the tree stage
set port_skew_target 0.15
# Margins of the repairs after the tree and at global route. In run route-12
# setup fell by 0.44 ns from the last global route to the extracted routed
# block, and sign-off read hold 0.05 to 0.12 ns short on 17 to 24 endpoints,
# where the flow had repaired to 0.03 ns.
set hold_margin 0.1
set setup_margin 0.4
# Setup read 0.6 to 2.4 ns worse at global route than after the tree (runs
# cts-1, route-1), so placement repairs to a wider margin.
set place_setup_margin 0.4
set repair_rounds 2
# slew limit that electrical repair works to, below the library's 2.5 ns;
# at 0.8 ns it added 1,400 repeaters and the global route overflowed for 35
# passes and more (runs route-4, route-5)
set repair_max_transition 1.5
# Fanout trees of the smallest buffer took 1.4 to 1.9 ns a stage on the long
# nets between regions (runs cts-1, route-1).
set repair_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}
# Tree latency chains are rebuilt from this cell, with a last cell whose
# slew at the chain's loads is at most cts_delay_slew at the slow corner
# (flow/clock_taps.tcl).
set cts_delay_cell sg13g2_buf_2
set cts_delay_slew 0.10
# Electrical repair (repair_design) buffers long nets for slew and
# capacitance, not for timing; setup repair sizes up the repeaters on
# critical paths afterwards. scripts/repeater_choice.py gives, from the
# slow-corner library and the wire model, sg13g2_buf_8 at 675 um spacing
# within 12% of sg13g2_buf_16's least delay per millimetre, with half its
# area and 22% less energy per millimetre (floorplan chapter, "Repeaters").
# The delay cells are kept out too: with only sg13g2_buf_16 set aside, the
# electrical repair of run place-7 buffered fanout with 3,964 delay cells.
set repeater_dont_use {sg13g2_buf_16 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
