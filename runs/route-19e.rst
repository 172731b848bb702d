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

The ECO revision
----------------

`make signoff-eco` in the same run (flow/eco_functional.tcl of commit
04d3ae8, default settings, 38 minutes):

================================ ============================================
step                             result
================================ ============================================
patch                            80 cells, proved point by point against the
                                 ECO netlist
repair on placement estimates    setup +0.402 ns, hold +0.083 ns
repair on global routes          setup +0.774 ns (hold not repaired there);
                                 114 cells added, 2 resized; 169 + 42 nets
extracted, round 0               setup -0.180 ns, hold +0.053 ns
extracted, rounds 1 and 2        -0.126 ns, then -0.108 ns (sizing and pin
                                 swaps only; each repair read +0.03 to
                                 +0.06 ns)
antenna faults of the ECO        1 net in each route, none after its second
                                 round
cell list                        120 added, 2 resized, 0 moved or removed;
                                 206 nets rerouted (eco/cells.txt)
================================ ============================================

Sign-off of `btu_eco`: SIGNOFF OPEN, 28 checks passed, slack open (the
clone's pending row). Setup -0.108 ns at the slow corner on 7 endpoints
(0.441 ns in all), `u_packer.marked[13]` to `u_packer.buffer_length_0[7]`,
+2.090 typical, +3.044 fast; hold +0.053 ns. Frozen: placement, clock tree,
pins, pin order, outline and ports unchanged. Equivalence of the layout
netlist, DRC (0), LVS, antennas, electrical, clocks (port skew 0.400 ns,
clock-pin slew 71.6 ps), IR (0.202%), bench (0.9979 words per cycle),
mutants (86.7%) and coverage passed. The ECO's own checks passed:
eco-layout-bad, eco-verify-bad, check-scan-eco (chains 5 and 7 longer by 7
and 2 flops, 9,840 in all) and check-scan-eco-bad.

Views: `make views` passed for `btu` and stopped for `btu_eco`, because the
ECO stage's copy of the final SPEF kept the extraction's date, which is
older than the database that the stage writes after it:

    FAIL btu_eco: build/btu_eco/6_final.spef is older than the routed database

The SPEF is the extraction of the final wires (the last route of round 2),
so it was given the current date by hand and `make views` and
`make check-views` were run again in the same build: both passed for both
revisions (clock-to-output at least 0.580 ns lower at typical than at slow
and 0.319 ns lower again at fast). The ECO stage now sets the date itself.

Excerpt of `signoff run signoff/btu.toml --record -j 8` in that run:

    signoff 1.6d: btu (block, ihp-sg13g2); logs in /var/cache/btu-rel14/build/signoff/btu
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  antenna      1 of 1 items passed, 176 s
    PASS  crossings    9 of 9 items passed, 225 s
    PASS  grid         7 of 7 items passed, 234 s
    PASS  routing      6 of 6 items passed, 346 s
    PASS  electrical   19 of 19 items passed, 380 s
    PASS  parasitics   3 of 3 items passed, 381 s
    PASS  corners      12 of 12 items passed, 381 s
    PASS  slack        39 of 39 items passed, 382 s
    PASS  power        5 of 5 items passed, 383 s
    PASS  bench        17 of 17 items passed, 453 s
    PASS  macros       7 of 7 items passed, 456 s
    PASS  placement    3 of 3 items passed, 462 s
    PASS  coverage     3 of 3 items passed, 492 s
    PASS  ir           2 of 2 items passed, 539 s
    PASS  clocks       22 of 22 items passed, 594 s
    PASS  constrained  19 of 19 items passed, 594 s
    PASS  exceptions   3 of 3 items passed, 594 s
    PASS  sdc          22 of 22 items passed, 595 s
    PASS  rtl          6 of 6 items passed, 597 s
    PASS  lvs          10 of 10 items passed, 661 s
    PASS  gatesim      24 of 24 items passed, 663 s
    PASS  mutants      2 of 2 items passed, 898 s
    PASS  drc          3 of 3 items passed, 1480 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS btu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and of `signoff run signoff/btu_eco.toml`:

    signoff 1.6d: btu_eco (block, ihp-sg13g2); logs in /var/cache/btu-rel14/build/signoff/btu_eco
    OPEN  slack        38 of 39 items passed, 530 s
            fail setup/func/slow_1p08V_125C: -0.10762 ns (at least 0), u_packer.marked[13]_reg/Q to u_packer.buffer_length_0[7]_reg/D; 7 of 20215 endpoints miss ...
    SIGNOFF OPEN btu_eco (not signed off): 28 passed; open: slack; not applicable: lock, rebuilt, levels, faults, record
