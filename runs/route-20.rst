route-20: release 1.0, both revisions signed off
================================================

`make signoff THREADS=8` from an empty build folder in a fresh clone of
commit 7aa00df, started at 21:38 on 2026-12-27. While the run was in the
base's eco stage the clone was advanced to commit 6e0e719, before the ECO
stage to commit 1e7afcb, and before the ECO revision's sign-off to commit
0a43867 (the emptied pending list). Commits 7aa00df to 1e7afcb change only
the ECO stage's files (flow/eco_functional.tcl, flow/eco_patch.tcl,
flow/eco_final.tcl, scripts/eco_patch.py, mk/eco_layout.mk); none of them
is an input of a base stage, of the base's sign-off or of its own checks.
The base stages therefore ran from the files of commit 0a43867 (the base's
sign-off read the pending list with the ECO revision's row, which its
verdict does not read), and their
routed DEF and netlist are byte-identical to those of run route-19e. The
build is thus what one `make signoff` of commit 0a43867 makes, though it
was not one uninterrupted build of that commit; a second clone of 0a43867,
started at 00:56, had not finished when this record was written.

The base revision `btu`
-----------------------

Synthesis to GDS took 1 h 53 min, with the detailed route clean after 14
passes and the eco stage's diode rounds and antenna buffer as in route-19e.
Placed cells: synthesis 35,423, ties 1,302, repair 5,779, hold buffers
2,309, clock tree 3,120, port buffers 482, diodes 506; 48,921 in all.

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
                0.5); clock-pin slew 71.8 ps worst at the typical corner
antenna         no net over the ratio
routing, LVS    clean; 0 router violations
DRC             0 markers (1,350 s)
electrical      no pin over its limits
IR drop, power  0.202% worst; 61.5 mW on the workload run
function        bench (0.9979 words per cycle), gate simulation,
                equivalence, mutants (86.7%, 100% in control) and coverage
                (99.75% of lines, 99.74% of branches)
=============== ================================================================

Every own check passed: check-floorplan, check-clock-tree, check-scan,
check-tm2, check-latency, check-distance, check-xprop, check-eco-lockstep,
check-port-b, check-enable-fall and the bad case of each. runs/signoff.csv
holds the `--record` figures of this run. The layout picture is
runs/route-19e.png: the layout is the same.

The ECO revision `btu_eco`
--------------------------

flow/eco_functional.tcl of commit 1e7afcb on the routed base, 56 minutes:

================================ ============================================
step                             result
================================ ============================================
patch                            71 cells, two of them split buffers, no
                                 buffer chain; proved against the ECO netlist
repair on placement estimates    setup +0.436 ns, hold +0.083 ns; 75 cells
repair on global routes          setup +0.877 ns (hold not repaired there);
                                 101 cells added, 2 resized; 156 + 42 nets
extracted, round 0               setup -0.181 ns, hold +0.053 ns
repair on extracted parasitics   54 base cells on the ECO's setup paths
                                 offered for sizing; after each pass, with
                                 the extraction read again: -0.060, -0.060,
                                 +0.043, +0.113 ns (2, 2, 1, 0 sizes put back
                                 for want of room); 17 nets rerouted
extracted, round 1               setup +0.100 ns, hold +0.053 ns
round 2                          setup above the margin of 0.1 ns: nothing
                                 changed; round 1 handed on
antenna faults of the ECO        3 nets after the first route, then 1 net in
                                 each route of round 1, each given a diode
cell list                        109 added (6 diodes among them), 3 resized,
                                 0 moved or removed; 195 nets rerouted
                                 (eco/cells.txt)
================================ ============================================

Sign-off of `btu_eco`: **SIGNOFF PASS**, 29 checks passed; lock, rebuilt,
levels, faults and record not applicable. Setup +0.100 ns at the slow
corner (`u_packer.marked[13]` to `u_packer.buffer_length_1[8]`), +2.085
typical, +3.041 fast; hold +0.053 ns fast; shift setup +9.423 ns, hold
+0.053 ns. Frozen: placement, clock tree (9 changes, the new flops that
[frozen] lists), pins, pin order, outline and ports unchanged; `signoff`
counts 103 cells added, 3 resized, 0 moved or removed, and 496 nets
rerouted. Port skew 0.405 ns, clock-pin slew 71.6 ps, IR drop 0.202%,
61.5 mW, DRC 0 markers (1,591 s), LVS clean, no antenna net, no pin over
its limits, equivalence of the layout netlist to the patched RTL, bench
(0.9979 words per cycle), mutants (86.7%, 100% in control) and coverage
(99.76% of lines, 99.74% of branches). The ECO's own checks passed:
eco-layout-bad, eco-verify-bad, check-scan-eco (8 chains, 9,840 flops;
chain 5 has 1,394 and chain 7 1,296) and check-scan-eco-bad.

Excerpt of `signoff run signoff/btu.toml --record -j 8` in that run:

    signoff 1.6d: btu (block, ihp-sg13g2); logs in /var/cache/btu-rel17/build/signoff/btu
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    6 of 6 items passed, 20 s
    PASS  placement    3 of 3 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 135 s
    PASS  grid         7 of 7 items passed, 147 s
    PASS  antenna      1 of 1 items passed, 174 s
    PASS  crossings    9 of 9 items passed, 176 s
    PASS  macros       7 of 7 items passed, 337 s
    PASS  parasitics   3 of 3 items passed, 382 s
    PASS  electrical   19 of 19 items passed, 382 s
    PASS  corners      12 of 12 items passed, 382 s
    PASS  slack        39 of 39 items passed, 383 s
    PASS  routing      6 of 6 items passed, 481 s
    PASS  bench        17 of 17 items passed, 489 s
    PASS  lvs          10 of 10 items passed, 554 s
    PASS  coverage     3 of 3 items passed, 597 s
    PASS  power        5 of 5 items passed, 632 s
    PASS  rtl          6 of 6 items passed, 692 s
    PASS  constrained  19 of 19 items passed, 711 s
    PASS  clocks       22 of 22 items passed, 711 s
    PASS  exceptions   3 of 3 items passed, 711 s
    PASS  sdc          22 of 22 items passed, 711 s
    PASS  gatesim      24 of 24 items passed, 738 s
    PASS  ir           2 of 2 items passed, 746 s
    PASS  mutants      2 of 2 items passed, 922 s
    PASS  drc          3 of 3 items passed, 1350 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS btu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and of `signoff run signoff/btu_eco.toml --record -j 8`:

    signoff 1.6d: btu_eco (block, ihp-sg13g2); logs in /var/cache/btu-rel17/build/signoff/btu_eco
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 24 s
    PASS  frozen       7 of 7 items passed, 123 s
            note: clock_tree: frozen.except allows 9 changes
    PASS  antenna      1 of 1 items passed, 194 s
    PASS  bench        17 of 17 items passed, 327 s
    PASS  placement    3 of 3 items passed, 331 s
    PASS  grid         7 of 7 items passed, 348 s
    PASS  equiv        6 of 6 items passed, 410 s
    PASS  crossings    9 of 9 items passed, 416 s
    PASS  lvs          10 of 10 items passed, 528 s
    PASS  routing      6 of 6 items passed, 614 s
    PASS  parasitics   3 of 3 items passed, 620 s
    PASS  corners      12 of 12 items passed, 620 s
    PASS  electrical   19 of 19 items passed, 620 s
    PASS  slack        39 of 39 items passed, 621 s
    PASS  coverage     3 of 3 items passed, 762 s
    PASS  macros       7 of 7 items passed, 774 s
    PASS  rtl          6 of 6 items passed, 793 s
    PASS  power        5 of 5 items passed, 847 s
    PASS  constrained  19 of 19 items passed, 883 s
    PASS  clocks       22 of 22 items passed, 883 s
    PASS  exceptions   3 of 3 items passed, 884 s
    PASS  sdc          22 of 22 items passed, 884 s
    PASS  gatesim      24 of 24 items passed, 924 s
    PASS  ir           2 of 2 items passed, 951 s
    PASS  mutants      2 of 2 items passed, 1115 s
    PASS  drc          3 of 3 items passed, 1591 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS btu_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The release checks
------------------

After the run, `signoff run signoff/btu.toml --release -j 4` and
`signoff run signoff/btu_eco.toml --release -j 4`, side by side, on the
build folder of this run, in a checkout of commit 0a43867 beside the locked
limits, with this run's runs/signoff.csv and eco/cells.txt:

    SIGNOFF PASS btu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS btu_eco: 31 passed; not applicable: rebuilt, levels, faults

Both passed the lock (the project's copies of the locked limits) and the
record (the run's main figures within 2% of runs/signoff.csv).

Views: `make views` and `make check-views` in this run passed for both
revisions (clock-to-output at least 0.580 and 0.582 ns lower at typical
than at slow, and 0.319 and 0.321 ns lower again at fast). `make signoff`
took 3 h 52 min, beside other runs on the machine.
