cts-2: clock tree buffers and latency chains
=============================================

Trials of the tree builder's cell choice on the placed block of run route-21
(`make global-route THREADS=8` from an empty build folder in a clean clone
of commit 0c2fe62, release 1.0's flow; its tree-stage log reads as route-20's).
Each trial took route-21's 3_place.odb, took the SRAM clock pins off the
tree as the tree stage does, ran `clock_tree_synthesis` alone with the
stage's clustering (eight sinks within 60 um) and the options below, and
read the result with placement parasitics: the tree's cells and their area,
the power of OpenSTA's clock group at the slow corner (its default activity
on data, the clocks at their periods), the register clock arrivals of
`clk_core` at the slow corner, the largest clock-pin slew at the slow corner
with the number of pins over 0.13 ns, and the fanout of every clock net. The
scripts were run by hand from a scratch folder and are not in the
repository; the tree stage's own reports of the later runs measure the same.

What route-20's tree holds
--------------------------

The builder takes the root buffer for the root of every tree, for the
buffers of the last level of each H-tree and for its latency chains, and
the sink buffer for the clusters' drivers. With `-root_buf sg13g2_buf_16`
(release 1.0) the trial tree had 1,304 `sg13g2_buf_16` cells: 124 roots,
1,032 last-level buffers and 146 latency buffers (`delaybuf_*`), beside
786 level buffers and 559 cluster drivers of `sg13g2_buf_8` and 536 dummy
loads (`clkload*`: 463 inverters and 73 `sg13g2_buf_8`), which the builder
adds to balance by capacitance. Behind each 32-flop clock gate of the
prefetch slots stood one `sg13g2_buf_16` root and eight `sg13g2_buf_16`
last-level buffers of four flops each.

Trials
------

===== ========================================== ======== ======== ======== ================== ========= =======
trial options (besides the stage's clustering)   tree     clock    clk_core clk_core arrival     clock-pin fanout
                                                 area um2 group mW mean ns  p5 / p95 / max ns  slew max  over 8
===== ========================================== ======== ======== ======== ================== ========= =======
v0    root buf_16, 150 um (release 1.0)          95,740   24.1     3.538    3.32 / 3.75 / 3.83 0.499     0
v1    root buf_8                                 67,254   20.1     3.466    not read           not read  not read
v2    root buf_8, tree buf_4                     61,397   18.6     4.491    not read           not read  not read
v3    root buf_8, no dummy loads                 62,412   19.2     3.466    3.19 / 3.78 / 3.83 0.499     0
v4    root buf_4, no dummy loads                 50,145   17.1     3.698    3.40 / 4.23 / 4.33 0.499     not read
v7    root buf_4, sink buf_4, 300 um, no dummy   37,583   13.5     3.518    3.20 / 3.95 / 4.02 0.555     not read
v8    root buf_8, sink buf_4, 300 um, no dummy   51,585   16.3     3.050    2.78 / 3.36 / 3.46 0.493     27 nets
v9    root buf_8, sink buf_4, 150 um, no dummy   57,553   17.4     3.675    3.37 / 3.96 / 4.25 0.489     0
v10   root buf_8, sink buf_4, 200 um, no dummy   53,614   16.8     3.474    3.26 / 3.75 / 3.87 0.489     6 nets
===== ========================================== ======== ======== ======== ================== ========= =======

Clock-pin slews over 0.13 ns at the slow corner: 26 pins in v0, 24 in v3,
143 in v4, 198 in v7, 27 in v8, 26 in v9 and v10; the tree stage's leaf
split (`split_clock_leaves`) mends the handful that release 1.0 had, not
a hundred and more. At 200 and 300 um between buffers the first buffer
behind a clock gate drove 16 or 32 loads (6 and 27 nets over the library's
fanout limit of 8), as run cts-1 had found at 400 um.

Chosen: v9 (root buffer `sg13g2_buf_8`, sink buffer `sg13g2_buf_4`, 150 um,
no dummy loads). Against v0 it has 40% less tree area and 28% less clock
group power at the slow corner, no clock net over the fanout limit and the
same clock-pin slews; its register arrivals spread wider (p5 to p95
0.59 ns against 0.43 ns, and a tail up to 4.25 ns), which the later stages
balance and repair. v8 and v10 were cheaper still but break the fanout
limit; v4 and v7 break the clock-pin slew.

Latency chains
--------------

In v0 the builder's 146 latency buffers form 48 chains (1 to 16 cells).
Each cell of a chain drives one other cell, so none needs drive; the tree
stage now rebuilds each chain from `sg13g2_buf_2` cells with a last cell of
the smallest tree buffer whose slew at the chain's loads is within 0.10 ns
at the slow corner, with as many cells as give the old chain's delay at the
slow corner within half a cell (flow/clock_taps.tcl, `rebuild_delay_chains`).
On the v0 tree: 146 cells became 123, and the longest chain (16 cells,
1.612 ns slow, 0.711 ns fast) became 14 cells with 1.627 and 0.668 ns. A
`sg13g2_buf_2` chain is relatively a little faster at the fast corner than a
`sg13g2_buf_16` chain (ratio 2.43 against 2.27 on that chain), so the
delayed branches arrive up to 0.04 ns earlier at the fast corner than the
old chains would have put them.
