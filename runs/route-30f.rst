route-30f: the eco stage with incremental global routes; `btu` signed off
=========================================================================

In route-30's clone and build, brought to commit d05e17d: `make signoff
THREADS=8`, started 18:44 UTC on 2026-12-30. Its eco stage started from
route-30e's antenna database (the antenna stage's inputs are unchanged, so
its digest held), then the final stage, the stream and the three lanes
ran. The stages up to the detailed route are route-30's (commit beefbfc's
inputs, which are those of the head for every stage up to the detailed
route); the antenna stage is route-30e's (commit eb0f243's, equal to the
head's). The eco stage, the final stage and the stream took 8 min; the lanes
started at 18:52.

<img src="route-30f.png" width="420" alt="routed btu, run route-30f">

The picture is `flow/layout_image.py` on this run's GDS (Metal2 to
TopMetal2).

Eco stage
---------

One round, as in route-30e up to the reroute: one net over a limit
buffered beside its driver and one repaired by the resizer, one weak
driver buffered (`_50679_`, 1.095 ns), one sizing move (`_25914_`
`sg13g2_inv_2` to `sg13g2_inv_16`, timed at +0.277 ns on the extracted
wires, from -0.330 ns). The 12 touched nets got guides from an incremental
global route and the detailed router ended with 0 faults; no antenna
fault. Extracted: `clk_core` +0.221 ns, `clk_mac` +0.280 ns, hold
+0.015 ns, no slew or capacitance fault. No second round ran.

============================== ========= ========= =========
`clk_core`, flow reports       route-30  route-30e route-30f
============================== ========= ========= =========
routed, extracted              -0.330    -0.330    -0.330
resizer's or sizing estimate   +0.203    +0.277    +0.277
after the eco stage, extracted -0.280    +0.349    +0.221
router faults after the stage  0         141       0
============================== ========= ========= =========

Sign-off of `btu`
-----------------

**SIGNOFF PASS**, 28 checks passed (lock, frozen, rebuilt, levels, faults
and record do not apply). From build/signoff/btu/report.json:

======================================== ============= =============
figure (`btu`)                           route-29      route-30f
======================================== ============= =============
setup, `func`, slow corner               +0.007 ns     +0.221 ns
setup, typical / fast corner             \             +1.999 / +2.992 ns
hold, fast corner                        +0.070 ns     +0.015 ns
power, workload run, typical corner      55.133 mW     55.242 mW
clock power                              \             14.992 mW
cell area                                1,033,700 um2 1,036,639 um2
placed cells, fill aside                 48,781        48,985
port skew, `clk_core`, slow corner       0.232 ns      0.467 ns
clock-pin slew, typical corner           83.8 ps       82.9 ps
static IR drop                           0.178%        0.179%
router faults, DRC markers               \             0, 0
======================================== ============= =============

The worst setup path is the packer's grant-to-mark loop
(`u_packer.grant[5]_reg` to `u_packer.marked[58]_reg`, +0.2215 ns). The
port skew of `clk_core` (limit 0.5 ns) is set by a spare register,
`spare_packer_5_sdfrbpq_1_1/CLK` at 3.957 ns against a mean of 3.489 ns,
which sign-off counts among the 363 port registers; the port registers of
the design itself were not measured apart.

Cells, area and power by class (`scripts/cell_classes.py` on the final
DEF with sign-off's power per instance):

::

    class            cells    area um2  power mW
    fill            117583     1383449     0.000
    macros               8     1205201    17.589
    spare cells       1435       18449     0.382
    diodes             459        2498     0.000
    ties              1302        9449     0.000
    clock tree        2775       58754    14.734
    hold buffers      1207       19710     0.268
    port buffers       482        4373     0.113
    wire repeaters    1164       27250     0.530
    repair            4682       44484     0.747
    flops             9827      626010    19.193
    clock gates        119        3671     0.258
    synthesis        25533      221992     1.427
    placed           48985

Own checks
----------

Every own check of the checks lane passed with its bad case: floorplan,
spares, clock tree, scan shift, TopMetal2, latency, distance, four-state
reset, ECO lockstep, port B controls, enable fall and crossing reset. The
views of `btu` were written and passed.

Functional ECO lane (`btu_eco`)
-------------------------------

On this base the patch script wrote 85 new cells; after its antenna rounds
the layout held 166 added cells and 1 resized. Its rounds, extracted:

======== =================================== ========== =========
round    cells (added / resized)             setup      hold
======== =================================== ========== =========
0        166 / 1                             +0.110 ns  +0.012 ns
1        170 / 1 (10 nets rerouted)          -0.601 ns  +0.011 ns
2        171 / 1 (4 nets rerouted)           -0.008 ns  +0.013 ns
======== =================================== ========== =========

Round 0 had no net over a limit of the kit; the stage's rounds run
whatever the slack until one changes nothing, and it hands on its best
round (no net over a limit first, then the larger setup slack).

Round 0 was handed on (+0.110 ns, no net over a limit), and the patched
layout matched the revision. `signoff` of `btu_eco`: **SIGNOFF PASS**, 29
checks passed (lock, rebuilt, levels, faults and record do not apply);
frozen: 0 changes of placement, tree, pins, pin order, outline and ports.
Setup +0.051 ns at the slow corner, hold +0.012 ns, 55.324 mW, 1,040,613
um2, 49,151 placed cells, port skew 0.491 ns (set by
`spare_packer_5_sdfrbpq_1_1`), clock-pin slew 81.9 ps, IR drop 0.171%,
0 DRC markers, LVS clean. The ECO's own checks (eco-layout-bad,
eco-verify-bad, check-scan-eco and its bad case), the views of both
revisions and check-views passed. `make signoff` exited 0 after 7,713 s.
