route-30e: the eco stage timed on the extracted wires, with guides over each net's pins
========================================================================================

In route-30's clone and build, brought to commit 28fbb4d: `make antenna
THREADS=8` (the antenna stage of its own, commit eb0f243), then `make
signoff THREADS=8`, which ran the eco stage, the final stage, the stream
and the three lanes. Every stage before them kept route-30's database
(their inputs are unchanged, so their digests held). The antenna stage
took 1 h 21 min and put the same 125 diodes on the routed block as
route-30's eco stage; its extracted block read the same -0.330 ns.

The signoff and checks lanes finished; the functional ECO lane was stopped
in its detailed route once the base had failed, so `btu_eco` has no
verdict from this run.

Eco stage
---------

One round (reports eco_1_sizing.txt, eco_1_timing.txt):

- one net over a limit buffered beside its driver, one repaired by the
  resizer; one weak driver buffered (`_50679_`, `sg13g2_o21ai_1`,
  1.095 ns);
- sizing on the extracted wires: one move, `_25914_` from `sg13g2_inv_2`
  to `sg13g2_inv_16`, timed at +0.277 ns (from -0.330 ns);
- 12 nets rerouted on guides drawn over the box of their pins;
- extracted: `clk_core` +0.349 ns, `clk_mac` +0.247 ns, hold +0.015 ns,
  no slew or capacitance fault.

The detailed route of the round ended its 24 passes with 141 faults,
which the stage did not report: shorts of `read_data[184]`,
`ethertype[12]` and `net1454` (the sized inverter's input) with the supply
nets on Metal4, Metal5 and Via4, over the frame buffers' SRAMs in the
north-east (x 1510 to 1976 um, y 1128 to 1330 um). The boxes of those nets
crossed the SRAMs, whose Metal2 to Metal4 the global router closes; the
guides let the detailed router cross them.

Sign-off of `btu`
-----------------

**SIGNOFF FAIL**, 25 checks passed, routing, DRC and LVS failed (lock,
frozen, rebuilt, levels, faults and record do not apply):

::

    FAIL  lvs          9 of 10 items passed
            fail shorts: 1 shorts: VDD [...] with VSS [...] with net1454 [_25914_/A (1370.64, 1116.99)]
    FAIL  routing      4 of 9 items passed
            fail rules/Short/Metal4: 73 ... VDD and ethertype[12] at 1956.480 1128.540 um ...
            fail rules/Short/Metal5: 52 ... VDD and read_data[184] at 1618.097 1151.120 um ...
    FAIL  drc          3 of 5 items passed
            fail rule/M5.b: 7 ...   fail rule/V4.b: 2 ...
    figures: ... cell_area_um2=1.0366e+06 ... power_mw=55.237 period_ns=8.695 setup_slack_ns=0.19116 hold_slack_ns=0.015261 ...

Timing, electrical, antennas, the bench, gatesim, mutants, coverage,
equivalence, IR drop and power passed: setup +0.191 ns at the slow
corner, hold +0.015 ns, 55.237 mW, 1,036,600 um2.

Own checks
----------

Every own check of the checks lane passed with its bad case: floorplan,
spares, clock tree, scan shift, TopMetal2, latency, distance, four-state
reset, ECO lockstep, port B controls, enable fall and crossing reset.

What followed
-------------

Commit d05e17d routes globally only the nets that a round edits
(incremental global route, as the antenna rounds do) and reports the
round's router faults; run route-30f reruns the eco stage with it on this
run's antenna database.
