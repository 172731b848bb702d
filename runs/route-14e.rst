route-14e: one timing ECO round on route-14
===========================================

`make eco ECO_ROUNDS=1 THREADS=4` on a copy of route-14's routed block
(commit 897ae03), the third such round after route-12e and route-12x. It
read the block as sign-off does (setup -0.400 ns, hold -0.054 ns at the
final stage's basis), put 154 diodes on the routed wires, found 47 slew and
25 fanout misses, resized 17 cells and inserted 57 buffers, and found no
setup miss to repair (RSZ-0098) at its margins. 258 nets lost their wires.
The detailed route took 17 passes in 7 min 27 s:

    2,633  229  207  4  4  4  4  4  4  3  4  4  3  3  3  3  3

The three faults left are route-14's shorts over the `dsp` read FIFO. After
the round the block read:

================== ============ ============
                   route-14     route-14e
================== ============ ============
setup (ns)         -0.400 (4)   -1.850 (28)
hold (ns)          -0.054 (1)   +0.002
router faults      4            3
================== ============ ============

The worst path after the round runs from `u_config.u_sync_reg.q[1]` (the
synchronized flush request) into `u_packer.marked`, route-12's worst path
in sign-off: the combinational flush start crosses the block to the 60 flush
marks, and the rerouted nets on it came out longer than the placement
estimates that the repair had used. The flush start now leaves btu_config
through a register (commit cb98bae). The round stays off by default; three
rounds (route-12e, route-12x, route-14e) have each ended with router faults
or worse setup.
