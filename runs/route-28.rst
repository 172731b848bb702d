route-28: release 1.1, both revisions signed off
================================================

`make signoff THREADS=8` from an empty build folder in a clean clone of
commit f3b6076, started 21:11 UTC on 2026-12-28, nothing changed in the clone
while it ran. Synthesis to GDS took 2 h 18 min (21:11 to 23:29); the three
sign-off lanes ran side by side from 23:29 to 00:35 (66 min, the ECO lane
the longest); `make signoff` took 3 h 24 min (12,222 s) in all and exited
with status 0. For its first 15 minutes a CI dry run (`make test` at 8
threads, 873 s) shared the machine's 15 cores with it; route-27 reached the
GDS in 1 h 49 min.

Commit f3b6076 is route-27's flow (commit 641b8a6) with the ECO stage's
repair of nets over the kit's limits on extracted parasitics (commit
c3d2242, tried as run eco-8 on route-27's base); the commits after
c3d2242 move the planted inputs of the report scripts' checks to
tests/reports/ and add run records and README text. The base
stages read the same files as in route-27, and at the same thread count
the base layout came out the same: every flow estimate below, the
repair margins, every `signoff` figure of `btu` and the picture that
`make layout-image` draws from the GDS (byte for byte, runs/route-27.png)
equal route-27's, and the ECO stage's rounds, cells and figures equal those
of run eco-8.

Release 1.1 is this build. runs/route-27.rst describes each lever of the
release and the trials that tried it (route-26, route-26b, route-26c,
eco-7, eco-8); runs/route-22.rst and runs/cts-2.rst the earlier trials.

Flow estimates of route-28 (slow-corner setup, fast-corner hold), from the
flow's logs:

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

Sign-off
--------

`signoff` of `btu`: **SIGNOFF PASS**, 28 checks passed (lock, frozen,
rebuilt, levels, faults and record do not apply to this configuration).

`signoff` of `btu_eco`: **SIGNOFF PASS**, 29 checks passed (lock,
rebuilt, levels, faults and record do not apply).

Every own check of `btu` and its bad case, the ECO's own checks, the views
of both revisions and check-views passed.

The lanes' result lines (build/btu/logs/lanes/ of the clone) and the verdict
that followed them:

::

    PASS  signoff btu
    SIGNOFF PASS btu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  views btu
    END  lane signoff
    PASS  check-floorplan
    PASS  check-clock-tree
    PASS  check-clock-tree-bad
    PASS  check-scan
    PASS  check-scan-bad
    PASS  check-tm2
    PASS  check-tm2-bad
    PASS  check-latency
    PASS  check-latency-bad
    PASS  check-distance
    PASS  check-distance-bad
    PASS  check-xprop
    PASS  check-xprop-bad
    PASS  check-eco-lockstep
    PASS  check-eco-lockstep-bad
    PASS  check-port-b
    PASS  check-port-b-bad
    PASS  check-floorplan-bad
    PASS  check-enable-fall
    PASS  check-enable-fall-bad
    END  lane checks
    PASS  signoff btu_eco
    SIGNOFF PASS btu_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    PASS  eco-layout-bad
    PASS  eco-verify-bad
    PASS  check-scan-eco
    PASS  check-scan-eco-bad
    PASS  views btu_eco
    END  lane eco
    PASS  check-views

`signoff` figures against release 1.0 (route-21 rebuilt commit 0c2fe62,
with route-20's figures; slow corner at the kit's maximum RC, fast corner
at its minimum):

======================================== ============================= =============================
figure                                   release 1.0                   route-28
======================================== ============================= =============================
setup, `func`, slow / typical / fast     +0.153 / +2.090 / +3.044 ns   +0.268 / +2.313 / +3.166 ns
hold, `func`, slow / typical / fast      +0.166 / +0.104 / +0.053 ns   +0.143 / +0.095 / +0.059 ns
setup, `shift`, slow / typical / fast    +9.421 / +10.181 / +10.606 ns +9.552 / +10.292 / +10.651 ns
hold, `shift`, slow / typical / fast     +0.166 / +0.104 / +0.053 ns   +0.143 / +0.095 / +0.059 ns
port skew (limit 0.5 ns)                 0.400 ns                      0.277 ns
clock skew (reported, no limit)          1.234 ns                      1.334 ns
clock-pin slew (limit 150 ps)            71.8 ps                       81.0 ps
`clk_core` latency, slow                 3.421 ns                      3.424 ns
`clk_mac` latency, slow                  1.333 ns                      1.678 ns
`clk_reg` latency, slow                  1.417 ns                      1.416 ns
SRAM clock lead, slow (limit 0.3 ns)     0.475 to 0.970 ns             0.597 to 1.542 ns
SRAM clock lead, fast (limit 0.1 ns)     0.172 to 0.421 ns             0.289 to 0.679 ns
power, workload run                      61.457 mW                     54.347 mW
clock power                              21.360 mW                     14.494 mW
sequential / combinational / macro power 19.286 / 3.222 / 17.589 mW    19.234 / 3.030 / 17.589 mW
cell area                                1,088,872 um2                 1,015,229 um2
placed cells                             48,921                        47,264
wire length                              4.490 m                       4.380 m
static IR drop (limit 3%)                0.202%                        0.209%
DRC, router faults                       0, 0                          0, 0
======================================== ============================= =============================

The SRAM clock leads are those of `make check-clock-tree` on the routed block
(route-20's for release 1.0); every other figure is `signoff`'s.

By class (scripts/cell_classes.py on the final DEF of `btu` with the LEF
areas and the power table of `signoff`, workload run, typical corner):

============== ====== ========= ======== ====== ========= ========
class          release 1.0 (route-21)    route-28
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

Each class's change and its lever:

- Clock tree: root buffer `sg13g2_buf_8` instead of `sg13g2_buf_16`,
  sink buffer `sg13g2_buf_4`, no dummy loads (run cts-2), and latency
  chains of `sg13g2_buf_2` instead of chains of `sg13g2_buf_16`.
- Hold buffers: scan chains in clock-leaf order after the tree, and SRAM
  clock leads aimed at 0.45 ns at the fast corner over the SRAM model's
  input hold time (floorplan chapter, "Clock tree").
- Wire repeaters: `sg13g2_buf_8` from scripts/repeater_choice.py, with
  `sg13g2_buf_16` and the delay cells set aside for electrical repair.
- Repair: follows the repeaters and the packer region; no lever of its own.
- Flops, clock gates, logic, port buffers: the RTL is frozen, so the counts
  stand; their power changes with the slower clock edges of the lighter
  tree and the sizes that repair chose.
- Ties and diodes: fewer antenna diodes on the new routes.
- SRAMs: unchanged.

Repair margins
--------------

scripts/margin_fit.py, each stage's estimate against the final stage's
extracted timing (which equals `signoff`'s slow-corner setup and
fast-corner hold); positive values are optimism of the estimate:

============ ====== ======== ======= ======= ======= =======
stage        check  compared median  p90     p99     largest
============ ====== ======== ======= ======= ======= =======
global route setup  1,616    -0.249  -0.030  +0.066  +0.635
global route hold   18,641   +0.003  +0.020  +0.069  +0.270
tree         setup  1,541    -0.168  +0.198  +0.306  +0.849
tree         hold   18,607   -0.001  +0.016  +0.074  +0.258
placement    setup  1,372    -0.151  +0.226  +0.572  +0.779
placement    hold   18,320   +0.001  +0.103  +0.258  +0.330
============ ====== ======== ======= ======= ======= =======

The rows that runs/route-27.rst gives are equal to route-27's, endpoint counts
included.

The floorplan chapter ("Repair margins") derives the margins from these
figures and route-27's; they were not changed.

The ECO revision
----------------

The ECO lane ran `make signoff-eco` on this run's routed base: the patched
revision's synthesis, the ECO layout stage (flow/eco_functional.tcl at 8
threads, its log ending at 23:59, 29 min after the revision's synthesis), `signoff` of `btu_eco`
and the ECO's own checks, then `make views-btu_eco`.

The stage's log (build/btu_eco/logs/6_eco_functional.log of the clone):
the patch added 71 cells; after placement 73 cells were added and 1 base
cell resized, after global route 99 and 2, after the first antenna round
(5 nets with faults of the ECO) 104 and 2. The first extraction read
setup -1.238 ns, hold +0.059 ns and one net over a limit of the kit
(`u_prefetch_mot_wr.pending_words[6]_reg/Q`, as in route-27 and eco-8);
the resizer left it as it was, and it got an `sg13g2_buf_8` beside its
driver (`limit_buf7572`). Round 1 read setup +0.169 ns, hold +0.059 ns and
no net over a limit, round 2 had nothing to route, and round 1 was handed
on. The ECO added 105 cells (5 antenna diodes among them) and resized 3
base cells in place, with none moved or removed, and rerouted 190 nets (the
script's count, at most 200 cells; eco/cells.txt lists each cell with its
master, placed origin and orientation). `signoff` counts 100 cells added,
3 resized and 328 nets rerouted. This equals run eco-8 cell for cell.

`signoff` figures of `btu_eco` (".." where release 1.0's record does not
give the figure):

===================================== =========================== =============================
figure                                release 1.0 (route-20)      route-28
===================================== =========================== =============================
setup, `func`, slow / typical / fast  +0.100 / +2.085 / +3.041 ns +0.169 / +2.318 / +3.168 ns
setup, `shift`, slow / typical / fast +9.423 ns slow              +9.523 / +10.276 / +10.633 ns
hold, `func`, slow / typical / fast   +0.053 ns fast              +0.143 / +0.095 / +0.059 ns
hold, `shift`, fast                   +0.053 ns                   +0.059 ns
port skew (limit 0.5 ns)              0.405 ns                    0.277 ns
clock skew (reported, no limit)       ..                          1.334 ns
clock-pin slew (limit 150 ps)         71.6 ps                     81.1 ps
power, workload run                   61.508 mW                   54.388 mW
clock power                           ..                          14.505 mW
cell area                             1,090,880 um2               1,017,164 um2
placed cells                          ..                          47,369
wire length                           4.525 m                     4.410 m
static IR drop (limit 3%)             0.202%                      0.209%
DRC, router faults                    0, 0                        0, 0
mutants; control mutants              86.7%; 100%                 86.7%; 100%
line and branch coverage              99.76%, 99.74%              99.76%, 99.74%
===================================== =========================== =============================

The scan shift simulation of the ECO's final netlist (`make
check-scan-eco`) passed through all eight chains, 9,840 flops: the nine
new flops joined chain 5 (1,394 flops) and chain 7 (1,296). Its bad case,
eco-layout-bad and eco-verify-bad passed. check-views passed on both
revisions' views, with clock-to-output at least 0.671 ns lower at the
typical corner than at the slow one and 0.367 ns lower again at the fast
corner.

The release checks
------------------

After the run, `signoff run signoff/btu.toml --release -j 4` and
`signoff run signoff/btu_eco.toml --release -j 4`, side by side (about 00:37 to
01:09), on this run's build folder, in a clean checkout of commit f3b6076
beside the locked limits, with this run's runs/signoff.csv and
eco/cells.txt (committed after the run):

::

    SIGNOFF PASS btu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS btu_eco: 31 passed; not applicable: rebuilt, levels, faults

Both passed the lock (the project's copies of the locked limits) and the
record (17 of 17 items: the run's main figures against runs/signoff.csv).

Layout picture
--------------

`make layout-image`'s script (flow/layout_image.py) on this run's
build/btu/6_final.gds drew a picture byte-identical to runs/route-27.png,
so no picture of its own is committed for route-28.
