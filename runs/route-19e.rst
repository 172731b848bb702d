route-19e: the eco stage with the antenna buffer, on route-19's routed block
===========================================================================

`make signoff THREADS=8` in a fresh clone of commit 04d3ae8, whose build
folder held route-19's stages through the detailed route, copied with their
digests (their inputs are the same at both commits, so none ran again).
The clone was advanced to commit 5daa586 (the emptied pending list and the
cell classes) before sign-off began, and to 94d6e3b (the pending row of the
ECO revision) before the ECO revision's sign-off. The eco stage ran from
route-19's detailed route and took 25 minutes.

================================ ============================================
step                             result
================================ ============================================
diode rounds 1 to 3              105, 6, 2 nets over the ratio, as in
                                 route-19
round 4                          1 net: the scan input of
                                 u_config.payload_limit[1], which had a diode
                                 since round 1, got routed_antenna_buffer_1
                                 (sg13g2_buf_8) and its net was rerouted
after the rounds                 no net over the ratio; 122 diodes, 1 buffer
extracted                        setup +0.153 ns, hold +0.053 ns, no macro
                                 input over its slew limit; no timing round
================================ ============================================

Placed cells: synthesis 35,423, ties 1,302, repair 5,779 (the antenna buffer
among them), hold buffers 2,309, clock tree 3,120, port buffers 482, diodes
506; 48,921 in all.

Sign-off of `btu`: **SIGNOFF PASS**, 28 checks passed; lock, frozen,
rebuilt, levels, faults and record not applicable to this configuration.

=============== ================================================================
check           result
=============== ================================================================
slack           setup +0.153 ns at the slow corner (u_packer.marked[13] to
                u_packer.buffer_length_1[3]), +2.090 typical, +3.044 fast;
                hold +0.053 ns fast, +0.104 typical, +0.166 slow; shift setup
                +9.421 ns, hold +0.053 ns
clocks          port skew 0.400 ns for `clk_core` at the slow corner (limit
                0.5), 0.062 for `clk_mac`, 0.042 for `clk_reg`; clock-pin
                slew 71.8 ps worst at the typical corner
antenna         no net over the ratio
routing, LVS    clean; 0 router violations
DRC             0 markers (1,480 s)
electrical      no pin over its limits
IR drop, power  0.202% worst; 61.5 mW on the workload run
function        bench (0.9979 words per cycle), gate simulation,
                equivalence, mutants (86.7%, 100% in control) and coverage
                (99.75% of lines, 99.74% of branches)
=============== ================================================================

The layout picture is runs/route-19e.png (`flow/layout_image.py` on the
final GDS).
