route-12: release build of the revised floorplan, signed off whole
===================================================================

`make signoff THREADS=7` in a fresh clone of commit 610fd7e with an empty
build folder and an empty HOME, started at 21:23: the frame-buffer pair
against the north edge (run route-11) and the tree stage's corrected SRAM
tap search. Synthesis to GDS took 1 h 18 min, and `signoff` and the own
checks followed. A development build of the same files at 8 threads, whose
stages before the tree were those of route-11, gave a byte-identical final
DEF and the same sign-off report.

Flow figures
------------

========================== =========== =========== ==========
stage                      setup (ns)  hold (ns)   endpoints
========================== =========== =========== ==========
placement repair           +0.285      -0.252      0 / 371
after the tree             +0.026      +0.022      0 / 0
first global route         -2.518      -0.130      251 / 43
repair round 1             -0.312      +0.015      37 / 0
repair round 2             -0.254      -0.003      14 / 1
after antenna repair       -0.254      -0.003      13 / 1
extracted routed block     -0.693      -0.048      3 / 29
========================== =========== =========== ==========

The flow's figures are at nominal capacitance (the routed block extracted
with the typical rules). Every SRAM clock leads the registers by 0.59 ns or
more at the slow corner and 0.235 ns or more at the fast one. The tree split
34 clock leaves with 84 buffers. Global route: overflow 0, 5.42 m of wire;
antenna repair found 473 nets and left 1 (334 diodes and 360 jumpers).

The detailed route ended clean after 17 passes in 51 min (46 min at
8 threads), where routes of the old floorplan had not ended in over four
hours (route-10, route-9d):

    35,527  18,487  18,125  1,612  776  602  512  336  59  58  25  25
    3  3  2  2  0

After pass 6, 412 of the 512 faults lay within 100 um of the south-west
corner of frame buffer 0, where the nets from the prefetch region turn
into the strip beside the pair, and 68 at its east end.

Sign-off
--------

    SIGNOFF FAIL btu (not signed off): 21 passed; failed: routing, drc, lvs;
    open: antenna, slack, clocks, electrical

Routing, DRC and LVS failed only on their pending rows, which had nothing
left under them: 0 router faults, 0 opens and 0 shorts, 862 KLayout rules
with no marker, and LVS matched 163,418 instances and 48,812 nets. The rows
are removed. What misses:

=============================== ==============================================
item                            figure
=============================== ==============================================
setup, func, slow               -1.300 ns, 58 of 20,369 endpoints;
                                `u_config.u_sync_reg.q[1]` to
                                `u_packer.marked[10]` through a fanout tree
                                of `sg13g2_buf_2` on long wires
hold, slow / typical / fast     -0.116 / -0.057 / -0.048 ns, 17 to 24
                                endpoints, scan inputs (SCD) of the
                                compressors and the timestamp
clock-pin slew, typical         221.6 ps on 8 of 9,914 pins (limit 150 ps),
                                `u_config.status_frame_count` leaves
slew, slow                      11 pins, SRAM inputs up to 0.722 ns (limit
                                0.595 ns)
capacitance                     21 pins at the slow corner, SRAM read data
                                up to 91.9 fF (limit 64 fF), one cell
                                output 323 fF (limit 300 fF)
antenna                         88 nets, ratio up to 294.8 (limit 200)
=============================== ==============================================

Port skew passed (0.299 ns at most, limit 0.5 ns), as did the SRAM clock
lead (`make check-clock-tree`), crossings, equivalence, gate simulation,
IR drop (0.244%), power (59.0 mW) and the rest. Setup at the typical and
fast corners is +2.13 and +3.03 ns.

The flow read -0.693 ns on the routed block and sign-off -1.300 ns. Reading
sign-off's slow SPEF in the flow's own timing session gives -1.300 ns as
well, and its per-net capacitance and resistance equal the flow's
extraction: sign-off writes the slow corner's SPEF with a capacitance unit
of 1.12 pF and the fast corner's with 0.88 pF (maximum and minimum RC). The
flow now estimates and reads parasitics with the same factors per corner,
and repairs after the tree and at global route to 0.4 ns of setup and
0.1 ns of hold (commit d61b215, run route-13).

The worst path from the prefetch buffers into the packer, round frame
buffer 0 (design review FR-1), had +0.026 ns at global route.

Timing ECO round (route-12e)
----------------------------

`make eco ECO_ROUNDS=1` on this routed block (5 threads): extraction, 176
diodes on the 88 antenna nets, 5 clock-leaf split buffers, 62 repair
buffers and 26 resized cells, 11 setup buffers and 78 hold buffers, 584
nets rerouted. The estimate after repair was +0.104 ns setup and +0.050 ns
hold. Its detailed route did not converge:

    4,115  935  920  267  228  228  228  228  228  228  226  226  226
    223  223  223  223  312  283  280  279

The faults after pass 16 were shorts of a few rerouted nets
(`u_packer.close_word[27]`, a scan connection, and two new repeater nets)
with the supply straps on Metal4 and Metal5 over the FIFO column, at
x 950 to 1,050 um, y 1,050 to 1,300 um. The run was stopped in pass 21,
and the round stays off by default.

runs/route-12.png is this layout as flow/layout_image.py draws it (`make
layout-image`).

ECO round on parasitics per corner (route-12x)
----------------------------------------------

flow/eco.tcl of commit d61b215, which reads the extracted SPEF per corner,
run with `ECO_ROUNDS=1` on the same routed block (6 threads, outside make).
It read the block as sign-off does, -1.300 ns setup and -0.116 ns hold, and
repaired to estimates of +0.107 ns and +0.050 ns (90 repair buffers, 49
resized cells, 34 setup buffers, 76 hold buffers, 176 diodes, 737 nets
rerouted). Its detailed route went further than route-12e but did not end
clean:

    5,724  892  850  144  66  38  36  36  31  26  26  16  16  16  16  16
    23  23  17  17  17  17  17  17

The 17 faults after pass 24 belong to one new repeater net, from a buffer
that legalization had put in the `mot` channel to a prefetch register below
frame buffer 0: its route crossed the FIFO column near the back-to-back gap
of the `dsp` write and `mot` read FIFOs (x 1,010 to 1,073 um, y 1,073 to
1,144 um) and shorted with the SRAM supply pins on Metal4 and with other
nets on Metal5. Extracted after the round, setup was -2.012 ns and hold
-0.334 ns, on rerouted nets with 2.9 to 3.3 ns of delay. Not adopted; the
round stays off.
