route-14: counted distance, pin registers at the pins, status snapshot in the register block
===========================================================================================

`make signoff THREADS=8` in a fresh clone of commit 897ae03, started at
02:50: route-13's flow with the capture units' distance counted instead of
subtracted (commit b0c77d6), the SRAM pin registers moved to their pins
after global placement, the status snapshot held in the register block's
region, and Metal2 to Metal4 closed over the SRAMs for the global router
(commit df1a008, its first detailed route). Synthesis to GDS took 1 h 27 min
on a machine shared with other runs.

========================== =========== =========== ==========
stage                      setup (ns)  hold (ns)   endpoints
========================== =========== =========== ==========
placement repair           +0.378      -0.245      0 / 389
after the tree             +0.052      +0.097      0 / 0
first global route         -1.354      -0.030      230 / 5
repair round 1             -0.409      +0.095      14 / 0
repair round 2             -0.285      +0.100      6 / 0
after antenna repair       -0.287      +0.099      9 / 0
final stage, extracted     -0.400      -0.054      4 / 1
========================== =========== =========== ==========

Figures are at the capacitance that sign-off reads (times 1.12 at the slow
corner, 0.88 at the fast one). Route-13 read -0.892 ns after its antenna
repair and -0.873 ns at its final stage. The tree split 17 leaves with 56
buffers; every SRAM clock leads by 0.566 ns or more at the slow corner and
0.203 ns or more at the fast one. Global route: overflow 0, 5.46 m of wire
(route-13: 5.54 m), 351 diodes.

No capture path remains among the misses. After the global route the nine
worst endpoints were the compressors' record words (`serial_word`), behind
the 32-bit delta subtraction from the queue head; by the final stage these
met, and the four misses are the packer's flush marks
(`u_packer.state[1]` to `u_packer.marked[37]`, -0.400 ns), through the pop
and the marks' decrement on small cells driving long wires.

The detailed route took 24 passes in 47 min and ended with 4 faults:

    34,873  18,548  16,619  1,187  386  311  266  162  133  88  69  68
    68  6  6  6  5  6  5  5  4  4  4  4  4

All four are shorts on Metal5 over the `dsp` read FIFO, within 7 um of its
pin edge (x 1,150 to 1,250 um, y 776 to 780 um), among four nets that cross
the column there: `_03738_`, `read_data[69]`, `net3150` (a status drop
count's data) and `hold_time_interval[2]`.

Sign-off of the layout:

=============== ================================================================
check           result
=============== ================================================================
slack           setup -0.400 ns at the slow corner (4 of 20,184 endpoints, the
                flush marks); hold -0.008 ns at the fast corner (1 endpoint,
                `scan_in[3]`)
clocks          clock-pin slew and port skew within their limits (the pending
                row had nothing left under it)
electrical      2 SRAM write-data pins over their slew limit (0.635 and 0.621
                ns against 0.595 ns) and one holding flop's output at 303 fF
                (limit 300 fF); no read-data pin over its capacitance limit
antenna         87 nets over the ratio
routing, LVS    the 4 shorts above
DRC             clean
power, IR drop  61.4 mW; within the limit
function        bench, gate simulation, mutants and coverage pass
=============== ================================================================

Placed cells by the step that added them (scripts/cell_classes.py on the
final DEF): synthesis 35,560, ties 1,302, repair 5,686, hold buffers 2,160,
clock tree 3,155, port buffers 482, diodes 351; 48,696 in all, besides the
eight macros and 113,529 fill cells.

Two attempts to clear the four shorts on the routed block, outside the flow,
failed: removing the wires of the four nets and routing them again left 3
faults after 8 passes, and removing the wires of the 54 nets within 10 um of
the faults left 15. The shorts sit where the nets that cross the column on
Metal5 meet the via stacks down to the SRAM's pins; the cause is not
settled.
