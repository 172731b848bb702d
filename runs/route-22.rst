route-22: release 1.1 flow, first full build (not signed off)
=============================================================

`make signoff THREADS=8` from an empty build folder in a clean clone of
commit 1f45504, started 10:20 UTC on 2026-12-28, nothing changed in the
clone while it ran. Synthesis to GDS took 2 h 07 min; the three sign-off
lanes ran side by side from 12:27 to 12:53 (26 min); `make signoff` took
2 h 33 min in all and exited with status 2.

Beside it, run route-21 rebuilt release 1.0 for comparison: `make
global-route THREADS=8`, then `make gds THREADS=4` and `signoff run
signoff/btu.toml -j 4`, from an empty build folder in a clean clone of
commit 0c2fe62. Its sign-off gave SIGNOFF PASS with release 1.0's figures
(setup +0.1525 ns, hold +0.0533 ns, 61.457 mW, cell area 1,088,900 um2),
as route-20 had.

Sign-off of `btu` in route-22: **SIGNOFF FAIL**, 25 checks passed; failed:

- slack: setup -0.4495 ns at the slow corner, 2 of 20,198 endpoints
  (`u_packer.marked[40]_reg/Q` to its own D); hold +0.0433 ns.
- clocks: port skew 0.589 ns for `clk_core` at the slow corner (limit
  0.5): `u_packer.u_sync_mac.first_stage[1]_reg` at 4.151 ns against the
  mean of 3.562 ns, 2 of 363 port registers over. The tree stage balances
  early port registers only; it reported one late register at 0.324 ns
  above the mean in the trial route-24's tree.
- electrical: 3 pins over 300 fF at the slow corner (worst
  `u_fifo_mot_wr.read_data[18]_reg/Q`, 325.9 fF).

Every own check of `btu` passed (check-floorplan, check-clock-tree,
check-scan, check-tm2, check-latency, check-distance, check-xprop,
check-eco-lockstep, check-port-b, check-enable-fall and each bad case), and
`views btu` passed. The ECO lane stopped before the ECO stage: two lanes
rewrote the same digest file at once (`rm: cannot remove
'build/btu/synth.digest.new'`); the digest is now written to a file of the
shell's own (Makefile, `digest`). `btu_eco` was therefore not built, and
check-views failed for want of its views.

By class (scripts/cell_classes.py on the final DEF with the power table of
`signoff`, workload run, typical corner):

============== ====== ========= ======== ====== ========= ========
class          route-21 (release 1.0)     route-22
-------------- -------------------------- --------------------------
\              cells  area um2  mW       cells  area um2  mW
============== ====== ========= ======== ====== ========= ========
clock tree     3,266  97,633    21.081   2,734  57,994    14.590
hold buffers   2,163  35,350    0.382    1,531  25,086    0.293
wire repeaters 1,030  38,603    0.401    861    20,338    0.345
repair         4,749  46,721    0.801    4,776  46,158    0.805
flops          9,831  626,110   19.286   9,831  626,251   19.213
clock gates    119    3,671     0.279    119    3,671     0.258
logic          25,473 224,209   1.522    25,473 223,971   1.522
port buffers   482    4,373     0.114    482    4,378     0.116
ties, diodes   1,808  12,203    0        1,755  11,915    0
SRAMs          8                17.589   8                17.589
all                             61.457                    54.731
============== ====== ========= ======== ====== ========= ========

`signoff` figures: power 61.457 -> 54.731 mW, cell area 1,088,900 ->
1,019,800 um2, clock power 14.85 mW in route-22 (release 1.0: 21.36 mW),
clock-pin slew 120.8 ps, clk_core latency 3.562 ns at the slow corner.

Trials at global route on the way (flow stages run by hand from a
scratch copy of the working tree, 4 threads; setup and hold at the last
global-route estimate, after the antenna repair):

========= ============================================= ========= ======= =====
run       flow                                          setup ns  hold ns holds
========= ============================================= ========= ======= =====
route-21  release 1.0                                   -0.143    +0.063  2,163
place-7   electrical repair without sg13g2_buf_16 only  placement: 3,964 delay
                                                        cells as buffers; dropped
route-22a route-21's placement, new tree, chains, scan  -0.113    +0.048  n/a
          order, SRAM lead                              (clk_mac -0.635)
route-23  as 22a, repeaters sg13g2_buf_8                -0.116    +0.059  1,809
                                                        (clk_mac -0.963)
route-24  as 23 from the floorplan, packer region rule  -0.289    +0.007  1,511
route-25  as 24, chain cells sized for taps             -0.160    +0.088  n/a
route-22  commit 1f45504, the same flow as route-25     -0.160    +0.088  1,531
========= ============================================= ========= ======= =====

route-24's worst paths were the dsp write compressor's `serial_word`
registers; their launch clock ran through a rebuilt latency chain whose
`sg13g2_buf_2` drove an SRAM tap's 0.187 pF with 0.595 ns of slew, which
route-25 mends. Hold buffers by the pins they end on, at global route:
scan inputs 900 -> 187, SRAM inputs 270 -> 56, register D pins 162 ->
448, other gate inputs 679 -> 779 (route-21 against route-24).

Repair margins against the extracted block, endpoint by endpoint
(scripts/margin_fit.py, last global-route estimate against the final
stage's extracted timing, which reads as `signoff`):

========= ====== ======== ======= ======= ======= =======
run       check  compared median  p90     p99     largest
========= ====== ======== ======= ======= ======= =======
route-21  setup  1,740    -0.222  +0.002  +0.346  +0.708
route-21  hold   18,872   +0.003  +0.021  +0.062  +0.156
route-22  setup  1,406    -0.237  +0.060  +0.166  +1.252
route-22  hold   18,575   +0.003  +0.022  +0.078  +0.199
========= ====== ======== ======= ======= ======= =======

Positive values are optimism of the estimate. The hold margin of 0.1 ns
covers 99% of the endpoints in both runs; the setup margin of 0.4 ns
covers 99% too, but not route-22's two packer endpoints (1.25 ns). The
margins were not changed.

Open: the packer's setup miss, the late port register and the three pins
over capacitance; `btu_eco` on this base; release 1.1.
