route-16: flush start through a register
========================================

`make signoff THREADS=8` in a fresh clone of commit cb98bae, started at
04:58: route-14's flow and RTL with the flush start leaving btu_config
through a register, one cycle later, so that it fans out to the packer's 60
flush marks from among them. Synthesis to GDS took 1 h 37 min on a machine
shared with other runs (detailed route 58 min).

========================== =========== =========== ==========
stage                      setup (ns)  hold (ns)   endpoints
========================== =========== =========== ==========
placement repair           +0.374      -0.244      0 / 388
after the tree             +0.042      +0.098      0 / 0
first global route         -1.657      -0.016      189 / 1
repair round 1             -0.215      +0.091      10 / 0
repair round 2             -0.048      +0.100      2 / 0
after antenna repair       -0.045      +0.096      2 / 0
final stage, extracted     +0.331      +0.051      0 / 0
========================== =========== =========== ==========

Figures are at the capacitance that sign-off reads. Route-14 read -0.287 ns
after its antenna repair and -0.400 ns at its final stage, where the four
misses were the flush marks; here no endpoint misses at the final stage.
The tree split 18 leaves with 51 buffers; every SRAM clock leads by 0.743
ns or more at the slow corner and 0.228 ns or more at the fast one. Global
route: overflow 0, 5.46 m of wire, 331 diodes.

The detailed route took 24 passes and ended with 5 faults:

    35,953  18,903  17,214  1,152  602  502  431  230  170  128  46  15
    13  13  5  4  4  10  7  7  7  5  5  5  5

All five are shorts on Metal5 just inside a macro's pin edge: four over the
`dsp` read FIFO (x 1,144 to 1,148 um, y 775 to 783 um), at the place of
route-14's four, all with `u_compressor_dsp_rd.serial_word[25]`, and one
over frame buffer 0 (1,472 um, 1,332 um) with `u_frame_out.pin_data_0[0]`.
The last Metal5 supply strap of the SRAM grid lies about 9 um inside the dsp
read FIFO's pin edge, and the nets that cross the column on Metal5 and the
via stacks down to the pins share the strip between them.

Placed cells: synthesis 35,571, ties 1,302, repair 5,726, hold buffers
2,015, clock tree 3,094, port buffers 482, diodes 331; 48,521 in all,
besides the eight macros and 114,264 fill cells.

Sign-off of the layout (SIGNOFF FAIL: routing and LVS fail, antenna and
electrical are open, and the rows of slack and clocks had nothing left
under them, which the pending list no longer holds):

=============== ================================================================
check           result
=============== ================================================================
slack           setup +0.331 ns at the slow corner, +2.33 typical, +3.14 fast;
                hold +0.051 ns at the fast corner, +0.100 typical, +0.114
                slow; the same in `shift`
clocks          worst clock-pin slew 77.0 ps at the typical corner (limit
                150 ps); port skew 0.488 ns for `clk_core` at the slow corner
                (limit 0.5 ns)
electrical      5 SRAM input pins over their slew limit at the slow corner,
                worst `A_DIN[19]` of the `dsp` write FIFO at 0.663 ns and
                `A_ADDR[8]` of the `dsp` read FIFO at 0.656 ns (limit
                0.595 ns); no pin over its capacitance limit
antenna         118 nets over the ratio (ratios of 222.4 to 299.7 among the
                packer's frame-buffer write data)
routing, LVS    the 5 shorts above (LVS: 2 shorts among their nets)
DRC             0 markers of 862 rules
IR drop, power  0.23% on VDD, 0.15% on VSS; 61.4 mW on the workload run
function        bench, gate simulation, equivalence, mutants (86.7%, 95% in
                control) and coverage (99.75% of lines, 99.73% of branches)
=============== ================================================================

Own checks after sign-off: the clock-tree check (every SRAM clock leads by
0.422 ns or more at the slow corner and 0.174 ns at the fast one on the
routed block; the four ECO gates keep 9 to 109 free sink slots), scan,
TopMetal2 spacing, record latency, distance, four-state reset, port B
reset and their bad cases pass.
`check-floorplan` failed with the checker of commit cb98bae, on the 75
read-data pin registers of `u_frame_out` that sit at the frame buffers'
pins in the packer's channel; with the checker of commit c1f61f5, which
accepts them there, the same placement passes every item.
