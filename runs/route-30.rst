route-30: the placement blockage at the prefetch strip, not signed off
======================================================================

`make signoff THREADS=8` in a clean clone of commit beefbfc (route-29's
design with a placement blockage over the first 40 um of the strip beside
frame buffer 0 and the prefetch count blocks laid half full), started
05:53 UTC on 2026-12-30, from an empty build folder. The clone was brought
by `git pull` to 4655dc6 at about 06:52 and to 973820b at about 07:29, both
during the detailed route: the stages up to the detailed route ran on
beefbfc's inputs, and the eco stage, which began at 08:47, read the eco
stage of 973820b (buffers for weak drivers and for nets that the resizer
leaves over a limit). The layout was streamed at 10:51; the three sign-off
lanes had run for about ten minutes when the session ended and stopped
them, so `signoff` gave no verdict for either revision.

It is not signed off. Its slow-corner timing report from the stopped
sign-off lane (build/signoff/btu/timing/func/slow_1p08V_125C/) holds a
setup miss of -0.280 ns and a slew fault of 3.03 ns, both made by the
eco stage's second round (below).

Flow estimates
--------------

Slow-corner setup and fast-corner hold of `clk_core`, from the flow's
reports, against route-29:

============================== ========= ========= ========= =========
stage                          route-29            route-30
------------------------------ ------------------- -------------------
\                              setup ns  hold ns   setup ns  hold ns
============================== ========= ========= ========= =========
placement                      +0.420    -0.261    +0.355    -0.261
tree                           -0.065    +0.100    +0.007    +0.100
first global route             -3.224    -0.045    -3.609    -0.091
global route after repair      -0.229    +0.086    -0.295    +0.100
routed, extracted              -0.316    +0.070    -0.330    +0.015
after the eco stage's rounds   +0.007    +0.070    -0.280    +0.012
============================== ========= ========= ========= =========

The floorplan check passed on the placed database (0 failed): no
prefetch cell was left outside its region, where route-29 had one.

The second repair round at global route took `clk_mac` from +0.646 ns
to -0.772 ns (`u_frame_out.fb_read_enable[0]`, behind `_45031_`, a
`sg13g2_nor3_2` that drove 277 um to its first repeater); the round's
result is kept as it is. After the detailed route `clk_mac` read
+0.277 ns.

The detailed route took 17 passes (2 h 11 min) and ended with 2 faults,
which the eco stage's reroutes cleared.

Eco stage
---------

The stage's antenna rounds put 125 diodes on the routed block (1 h 41
min). Its timing rounds:

======== ================================== =================== =========
round    repair                             resizer's estimate  extracted
======== ================================== =================== =========
before   \                                  \                   -0.330 ns
1        one net over a limit buffered,     +0.203 ns           -0.028 ns
         one weak driver buffered
         (`_50679_`, 1.095 ns), one cell
         resized, one pin swap
2        `_25914_` `sg13g2_inv_2` to        +0.286 ns           -0.280 ns
         `sg13g2_inv_4`, one pin swap
======== ================================== =================== =========

The resizer times each net that it edits on a placement estimate, which
read far under the routed wires of the packer's grant-to-mark path. Round
2's global route of the whole block gave fresh guides to every net, and
the detailed router followed them where it rerouted: `_02248_` (an
`sg13g2_xnor2_1` driving `u_prefetch_mot_wr.pop_pointer[1]_reg` 38 um
away) went on a 730 um detour west, from 9 fF to 209 fF, and the data pin
of the register read 3.03 ns against the library's 2.51 ns; the resized
inverter's net `_04800_` went 580 um east, from 196 fF to 327 fF. The
round's slew check looked only at SRAM inputs and did not see the
register's pin. The stage wrote round 2's database, since it keeps the
last round.

The sign-off lane's slow-corner reports read the same two faults:

::

    setup.rpt:          -0.2799   slack (VIOLATED)   u_packer.grant[5]_reg to u_packer.marked[58]_reg
    max_slew.rpt:  u_prefetch_mot_wr.pop_pointer[1]_reg/D    2.507400    3.029263   -0.521863 (VIOLATED)

What followed
-------------

Commits eb0f243, 28fbb4d and 263d3b7 split the antenna repair into a
stage of its own, time setup sizing on the extracted wires, give each
rerouted net guides over its own pins in place of a global route, and
count a cell's slew fault. A scratch round of the new eco stage on this
run's final database (round 2, -0.280 ns) made one move (`_25914_` to
`sg13g2_inv_16`, timed at +0.174 ns), buffered the slew net and rerouted
4 nets with no router fault; extracted, `clk_core` read +0.402 ns,
`clk_mac` +0.286 ns and hold +0.012 ns, with no slew or capacitance
fault, and `_02248_` and `_04800_` came back to 10 fF and 189 fF. Run
route-30e reruns the antenna and eco stages on this run's routed database
(runs/route-30e.rst).

Own checks
----------

The checks lane had finished these before it was stopped, each with its
bad case: clock tree, spares, scan shift (8 chains, 9,909 flops), TopMetal2
spacing, floorplan, port B controls, four-state reset simulation, ECO
lockstep; the distance, latency and enable-fall benches had run their
good cases with every line PASS (73, 1 and 1) and their bad cases. The crossing-reset check had not finished. The functional ECO
lane had written its patch on this base (85 new cells, its proofs of the
unchanged and reused points complete, spare nets left alone as commit
973820b makes them) and placed it, and was in its detailed route.
