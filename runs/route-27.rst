route-27: release 1.1 flow, `btu` signed off, `btu_eco` not
==========================================================

`make signoff THREADS=8` from an empty build folder in a clean clone of
commit 641b8a6, started 16:23 UTC on 2026-12-28, nothing changed in the
clone while it ran. Synthesis to GDS took 1 h 49 min (16:23 to 18:12); the
three sign-off lanes ran side by side from 18:12 to 19:24 (71 min, the
ECO lane the longest: its layout stage alone took 39 min); `make signoff`
took 3 h 01 min (10,842 s) in all and exited with status 2.

Against route-22 (commit 1f45504, runs/route-22.rst) the flow changed in
three places, each from the cause that route-22's sign-off showed:

- Packer region (flow/regions.tcl). In route-22, 13 next-state cells of
  `u_packer.marked[*]` voted with the prefetch region, 250 um south of their
  flops behind frame buffer 0 (`u_packer.marked[40]`: +0.80 ns at global
  route, -0.450 ns at sign-off). The cells on paths from packer cells to
  packer cells now form a cone (518 cells), from which a cell leaves while
  leaving adds no net across the packer region's edge; 314 cells join the
  region (39.4% at the floorplan), and the nets across its edge are 516
  (route-22: 550; 155 to the prefetch region against 187).
- Late port registers (flow/clock_taps.tcl). Route-22's tree stage moved no
  late register and left 110, the latest 0.573 ns after the mean. A late
  branch now has its top clock input moved to an earlier net of the branch
  above it. In route-27 the tree stage moved five such inputs of `clk_core`
  (two of them cells of latency chains) and one of `clk_reg`, and put 18
  balancing buffers on early branches; every port register ended within
  0.126 ns of its clock's mean on placement estimates.
- Capacitance (flow/eco.tcl). Three register outputs of route-22 stayed
  over 300 fF after the detailed route. The timing ECO now repairs the nets
  of any pin over its capacitance limit on the extracted block. In route-27
  the routed block had one such net; the round repaired it with hold.

Trials on the way, stopped at the stage that judged them:

========== =============================================== ==========================
run        change                                          result
========== =============================================== ==========================
route-26   whole packer-to-packer cone (518 cells); late   tree stage: six late flops
           port flops moved one at a time                  of the dsp capture unit's
                                                           channel 1 hung on the clock
                                                           gate's output, branch
                                                           0.930 ns late; stopped
route-26b  route-26's placement, late branches move their  port registers within
           top clock input (the tree stage and global      0.189 ns at the tree stage;
           route alone)                                    first global route -13.7 ns
                                                           on the prefetch pending-word
                                                           counts, routed round the
                                                           FIFO column's west side;
                                                           stopped in repair
route-26c  cone cells joined only with no more inputs      floorplan: 335 cells, 333
           from outside than inside                        nets to the prefetch region
                                                           (route-22: 187); its full
                                                           build stopped in its first
                                                           minutes
route-27   cone cells leave while leaving adds no net      released
           across the edge (commit 641b8a6)
========== =============================================== ==========================

Flow estimates of route-27 (slow-corner setup, fast-corner hold):

============================== ========= =========
stage                          setup ns  hold ns
============================== ========= =========
placement                      +0.411    -0.260
tree                           -0.182    +0.100
first global route             -1.568    -0.039
global route after repair      -0.012    +0.098
routed, extracted              +0.351    -0.004
after the timing ECO round     +0.268    +0.059
============================== ========= =========

Route-22 read -0.160 ns at global route after repair and -0.167 ns
extracted after the detailed route. The detailed route ended with no
fault after 14 passes. The timing ECO round (one, as by default) repaired
one hold endpoint and one net over a limit, touched 14 nets and took
setup from +0.351 to +0.268 ns on the rerouted wires.

`signoff` of `btu`: **SIGNOFF PASS**, 28 checks passed (lock, frozen,
rebuilt, levels, faults and record do not apply). Every own check of
`btu` and its bad case passed, and `views btu` passed.

`signoff` of `btu_eco`: **SIGNOFF FAIL**, 28 checks passed; failed:
electrical, one pin over its capacitance limit at the slow and typical
corners in both modes (`u_prefetch_mot_wr.pending_words[6]_reg/Q`,
362.7 fF at the slow corner against 300 fF). Every other figure met its
target: setup +0.183 ns at the slow corner (release 1.0: +0.100 ns), hold
+0.059 ns, port skew 0.273 ns, clock-pin slew 81.2 ps, 54.394 mW, cell area
1,017,300 um2, IR drop 0.209%, no DRC marker. The ECO's own checks
(eco-layout-bad, eco-verify-bad, check-scan-eco and its bad case), `views
btu_eco` and check-views passed. The ECO added 110 cells and resized 3
base cells in place (the script's count, at most 200), and rerouted 197
nets; its extracted rounds read -1.238, +0.164 and +0.183 ns, and round 2
was handed on.

The capacitance fault stood in every extracted round (0.37 pF in round 1,
0.36 pF in round 2, read again in a scratch session on each round's
database and extraction). The ECO's repair reads a placement estimate of
every net that it may edit, and never saw the routed wire's 363 fF; its
round choice counted slew faults against the repair's own 1.5 ns limit
(169 to 184 in every round), so it could not tell the rounds apart by the
kit's limits either. Commit c3d2242 repairs each net over a limit of the
kit on the extracted parasitics in every round, with a buffer beside the
driver where the resizer leaves the net as it was, and chooses the round by
those nets. Run eco-8 tried it on route-27's base (below).

Run eco-7, beside route-26, tried the ECO layout stage of commit 61bbf16
on route-22's routed base (`flow/eco_functional.tcl` at 4 threads in a
scratch checkout, the patched revision synthesised there). Its extracted
rounds read -2.847 and -2.726 ns, both on
`u_prefetch_mot_rd.pending_words[9]_reg/D`: the ECO had sized that flop
up, its D net was routed again, and the routed net carried 0.47 pF from
an `sg13g2_xnor2_1` 250 um away (the prefetch pending-word logic lies
partly in the `mot` FIFO channel). The run stopped after its proofs had
passed, while writing eco/cells.txt, because that script had been changed
in its checkout while it ran; it gave no layout.

`signoff` figures of `btu` against release 1.0 (route-21 rebuilt commit
0c2fe62, with route-20's figures; slow corner at the kit's maximum RC,
fast corner at its minimum):

======================================= =============== ===============
figure                                  release 1.0     route-27
======================================= =============== ===============
setup, `func`, slow / typical / fast    +0.153 / +2.090 +0.268 / +2.313
                                        / +3.044 ns     / +3.166 ns
hold, `func`, slow / typical / fast     +0.166 / +0.104 +0.143 / +0.095
                                        / +0.053 ns     / +0.059 ns
setup, `shift`, slow / typical / fast   +9.421 / +10.181 +9.552 / +10.292
                                        / +10.606 ns    / +10.651 ns
hold, `shift`, slow / typical / fast    +0.166 / +0.104 +0.143 / +0.095
                                        / +0.053 ns     / +0.059 ns
port skew (limit 0.5 ns)                0.400 ns        0.277 ns
clock skew (reported, no limit)         1.234 ns        1.334 ns
clock-pin slew (limit 150 ps)           71.8 ps         81.0 ps
`clk_core` latency, slow                3.421 ns        3.424 ns
`clk_mac` latency, slow                 1.333 ns        1.678 ns
`clk_reg` latency, slow                 1.417 ns        1.416 ns
SRAM clock lead, slow / fast (limits    0.475 / 0.172   0.597 / 0.289
0.3 / 0.1 ns; `make check-clock-tree`)  ns at least     ns at least
power, workload run                     61.457 mW       54.347 mW
clock power                             21.360 mW       14.494 mW
sequential / combinational / macro      19.286 / 3.222  19.234 / 3.030
power                                   / 17.589 mW     / 17.589 mW
cell area                               1,088,872 um2   1,015,229 um2
placed cells                            48,921          47,264
wire length                             4.490 m         4.380 m
static IR drop (limit 3%)               0.202%          0.209%
DRC, router faults                      0, 0            0, 0
======================================= =============== ===============

By class (scripts/cell_classes.py on the final DEF with the LEF areas and
the power table of `signoff`, workload run, typical corner):

============== ====== ========= ======== ====== ========= ========
class          release 1.0 (route-21)    route-27
-------------- ------------------------- -------------------------
\              cells  area um2  mW       cells  area um2  mW
============== ====== ========= ======== ====== ========= ========
clock tree     3,266  97,633    21.081   2,712  57,500    14.237
hold buffers   2,163  35,350    0.382    1,399  22,791    0.270
wire repeaters 1,030  38,603    0.401    848    20,036    0.358
repair         4,749  46,721    0.801    4,692  45,066    0.786
flops          9,831  626,110   19.286   9,831  626,226   19.234
clock gates    119    3,671     0.279    119    3,671     0.257
logic          25,473 224,209   1.522    25,473 223,902   1.501
port buffers   482    4,373     0.114    482    4,378     0.115
ties, diodes   1,808  12,203    0        1,708  11,659    0
SRAMs          8                17.589   8                17.589
all                             61.457                    54.347
============== ====== ========= ======== ====== ========= ========

Each class's change and its lever (the trials of each lever are in
runs/cts-2.rst and runs/route-22.rst):

- Clock tree, -554 cells, -40,133 um2, -6.844 mW: root buffer
  `sg13g2_buf_8` instead of `sg13g2_buf_16`, sink buffer `sg13g2_buf_4`,
  no dummy loads (run cts-2), and latency chains rebuilt from
  `sg13g2_buf_2` (123 cells for 146 `sg13g2_buf_16` on release 1.0's
  tree).
- Hold buffers, -764 cells, -12,559 um2, -0.112 mW: scan chains in
  clock-leaf order after the tree, and SRAM clock leads aimed at 0.45 ns at
  the fast corner over the SRAM model's input hold time. At the tree stage
  1,298 hold buffers, 153 of them on scan inputs and 143 on SRAM inputs
  (reports/cts_hold_buffers.txt; route-21 at global route: 900 and 270).
  The routed leads at the fast corner are 0.289 to 0.679 ns
  (`make check-clock-tree`); three macro ports (`u_fifo_mot_rd` and the
  frame buffers' port A) end below the tree stage's 0.45 ns aim, as
  route-22's did (0.311 to 0.534 ns), and their inputs keep hold buffers.
- Wire repeaters, -182 cells, -18,567 um2, -0.043 mW: `sg13g2_buf_8` from
  scripts/repeater_choice.py, with `sg13g2_buf_16` and the delay cells set
  aside for electrical repair.
- Repair, -57 cells, -1,655 um2: follows the repeaters and the packer
  region; no lever of its own.
- Flops, clock gates, logic, port buffers: the RTL is frozen, so the counts
  stand; their power falls by the slower clock edges of the lighter tree
  (flops -0.052 mW, clock gates -0.022 mW) and the sizes that repair chose.
- Ties and diodes, -100 cells: fewer antenna diodes on the new routes.
- SRAMs: unchanged.

Repair margins against the extracted block, endpoint by endpoint
(scripts/margin_fit.py: each stage's estimate against the final stage's
extracted timing, which equals `signoff`'s slow-corner setup and
fast-corner hold; positive values are optimism of the estimate):

========= ================ ====== ======== ======= ======= ======= =======
run       stage            check  compared median  p90     p99     largest
========= ================ ====== ======== ======= ======= ======= =======
route-21  global route     setup  1,740    -0.222  +0.002  +0.346  +0.708
route-21  global route     hold   18,872   +0.003  +0.021  +0.062  +0.156
route-22  global route     setup  1,406    -0.237  +0.060  +0.166  +1.252
route-22  global route     hold   18,575   +0.003  +0.022  +0.078  +0.199
route-27  global route     setup  1,616    -0.249  -0.030  +0.066  +0.635
route-27  global route     hold   18,641   +0.003  +0.020  +0.069  +0.270
route-22  tree             setup  1,339    -0.263  +0.116  +0.403  +1.712
route-27  tree             setup  1,541    -0.168  +0.198  +0.306  +0.849
route-22  placement        setup  1,210    -0.131  +0.160  +0.616  +1.733
route-27  placement        setup  1,372    -0.151  +0.226  +0.572  +0.779
route-27  placement        hold   18,320   +0.001  +0.103  +0.258  +0.330
========= ================ ====== ======== ======= ======= ======= =======

The floorplan chapter ("Repair margins") derives the margins from these
figures; they were not changed.

Run eco-8: `make signoff-eco THREADS=8` in a clean clone of commit
c3d2242, on a copy of route-27's build folder (the base layout, its
sign-off and the patched revision's synthesis kept, nothing of the base
rebuilt), started 19:19 UTC, 55 min. The ECO stage read one net over a
limit of the kit after its first extraction (the same
`u_prefetch_mot_wr.pending_words[6]_reg/Q`); the resizer left it as it
was, and it got an `sg13g2_buf_8` beside its driver (`limit_buf7572`).
Round 1 read +0.169 ns of setup, +0.059 ns of hold and no net over a limit,
and was handed on. The ECO added 105 cells and resized 3 base cells in
place (eco/cells.txt of that clone, with each cell's placed origin and
orientation), and rerouted 190 nets.

`signoff` of `btu_eco` in eco-8: **SIGNOFF PASS**, 29 checks passed (lock,
rebuilt, levels, faults and record do not apply); the worst capacitance
295.3 fF (`u_regs.hold_filter_base[49]_reg/Q`, a base net), setup
+0.169 ns at the slow corner (+2.318 typical, +3.168 fast; shift
+9.523 ns), hold +0.059 ns at the fast corner (shift +0.059 ns), port skew
0.277 ns, clock-pin slew 81.1 ps, 54.388 mW (clock 14.505 mW), cell area
1,017,164 um2, IR drop 0.209%, no DRC marker. eco-layout-bad,
eco-verify-bad, check-scan-eco and its bad case passed. Its views were not
written in this run.

Eco-8 is not the release build: it reused route-27's base instead of
building everything from an empty folder, and route-27 itself ran commit
641b8a6. Release 1.1 is one uninterrupted `make signoff` of c3d2242 or a
later commit from an empty build folder.

runs/route-27.png is the routed layout of `btu` in this run, drawn by
flow/layout_image.py from build/btu/6_final.gds (`make layout-image`).

`make test` fails at commits 641b8a6 and c3d2242: the model's test that
compares tests/cases/*.txt with the generator's output found the planted
endpoint files of the report checks there (CI dry run on a25862b). Commit
c5b3f95 moves the planted files to tests/reports/; `make signoff`, which
route-27 ran, does not run that test.
