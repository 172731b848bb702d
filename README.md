# HASE-BTU

HASE-BTU is the bus-trace streaming unit of an industrial control SoC. It
observes the address and response handshakes of three AXI4 ports (CPU
cluster, DSP, motion accelerator), codes each traced handshake into a record
of one to three 32-bit words against a short address history and a
timestamp, buffers the records per channel in six trace FIFOs and packs them
into Ethernet frames that leave as a 32-bit AXI4-Stream to the SoC's Gigabit
MAC. It is one flat block, `btu`, in IHP SG13G2 with eight two-port 512x32
SRAMs, at 115 MHz.

<img src="runs/route-27.png" width="420" alt="routed btu, run route-28 (drawn from route-27's identical layout)">

The picture is the routed layout of release 1.1, Metal2 to TopMetal2:
`make layout-image` on the GDS of run route-28 drew a picture
byte-identical to runs/route-27.png, which is shown here (route-28 ran
route-27's base flow at the same thread count). The
FIFO column of three facing SRAM pairs stands 630 um from the west edge,
capture and compression of the three ports west of it, the frame-buffer
pair in the north-east corner with the packer between them, the prefetch
buffers below it, the frame output on the east edge and the register block
along the south edge. Metal5 crosses the SRAMs. runs/place-6.png shows the
placed units of an earlier floorplan in colour.

## Status

**Release 1.1 is commit f3b6076, built and signed off by run route-28;
both revisions are signed off at that commit.** `make signoff THREADS=8` from an empty
build folder in a clean clone of f3b6076, uninterrupted and with nothing
changed in the clone while it ran, took 3 h 24 min of wall time at 8 threads:
synthesis to GDS 2 h 18 min, then three lanes side by side for
66 min (the base's `signoff` and views; the own checks; the ECO
revision's layout, `signoff`, own checks and views). It gave
**SIGNOFF PASS** for `btu` (28 checks passed; lock, frozen, rebuilt,
levels, faults and record do not apply to this configuration) and for
`btu_eco` (29 checks passed; lock, rebuilt, levels, faults and record do
not apply). Every own check and bad case of both revisions passed, and
the views of both revisions were written and passed check-views.
`signoff run --release` on both configurations, on route-28's build in a
checkout of f3b6076 with route-28's runs/signoff.csv and eco/cells.txt
(committed after the run), gave SIGNOFF PASS for `btu` (30 checks passed,
the lock and the record among them) and for `btu_eco` (31 passed).
signoff/pending is empty. Figures in this section come from route-28
unless they name another run; runs/route-28.rst gives every `signoff`
figure against release 1.0 and the cells, area and power by class.
**At the head, `btu` is signed off on the layout of run route-30f
(SIGNOFF PASS, 28 checks), and `btu_eco` on its functional ECO of that
layout (SIGNOFF PASS, 29 checks); every own check, bad case and view of
both revisions passed.** Commits after f3b6076 repair
three RTL defects (commit f25149c; specification, "RTL freeze"), add spare
cells to the base layout and a placement rule for the prefetch buffers'
pending-word counts (commits 0e10854 to beefbfc; floorplan chapter, "Spare
cells"), correct the bench's time-record window after a channel closure
(commit e350590), settle ten passages of the interface chapter and the
specification, add the bench's cases and the crossing-reset bench that
fail on the RTL before the repair (verification plan), and rework the
repair of the routed block (floorplan chapter, "Timing ECO"). The repairs:

- Quiet flags after a core reset. The outstanding counts behind the quiet
  flag are cleared only by the block reset (`rst_core_n` and `rst_reg_n`
  low together, with the snooped ports idle) and keep counting through a
  core reset alone. Cleared by every core reset, they missed the responses
  of transactions issued before it, and later addresses were flagged quiet
  with transactions outstanding.
- Held data at a reset. The configuration's holding flops no longer load
  during a register reset, nor the status snapshot during a core reset;
  each reloaded while the other side could still sample it.
- One time record per event. A time record waiting in the serializer
  behind a full FIFO keeps its state when the channel's enable changes, so
  its event no longer gets a second one.

The layout of route-30f was built in three steps in one clone and build
folder, each stage rerun only where its inputs' content changed (the
stage digests): run route-30, `make signoff THREADS=8` from an empty
build folder in a clean clone of commit beefbfc, built every stage up to
the detailed route (their inputs are the head's); run route-30e, at
commit 28fbb4d, built the antenna stage (its inputs are the head's); run
route-30f, at commit d05e17d, built the eco stage, the final stage and the
stream, and ran the three lanes of `make signoff`. **No uninterrupted
`make signoff` from an empty build at the head has run**; at a fixed
thread count of 8 it would repeat these stages, which is expected from
the flow's repeatability but was not tried. `btu` at route-30f: setup
+0.221 ns at the slow corner (the packer's grant-to-mark loop), hold
+0.015 ns, 55.242 mW, 1,036,639 um2, 48,985 placed cells, port skew
0.467 ns (set by a spare register on a port branch), clock-pin slew
82.9 ps, IR drop 0.179%, 0 DRC markers, LVS clean; every own check and
bad case passed (runs/route-30f.rst, with its layout picture).
`btu_eco` at route-30f: 166 cells added and 1 resized (eco/cells.txt,
written by the run), setup +0.051 ns, hold +0.012 ns, 55.324 mW, port
skew 0.491 ns (the same spare register). runs/signoff.csv holds
route-30f's figures of both revisions, as `signoff --record` wrote them.
No release was made of the head; release 1.1's record is that file at
f3b6076. Route-29 failed `signoff` on one capacitance fault; the sign-off
lane of route-30, stopped by the end of a session before its verdict,
read a setup miss (-0.280 ns) and a slew fault that the eco stage's second
round had made; route-30e failed on 141 router faults of its reroutes (runs/route-29.rst, runs/route-30.rst,
runs/route-30e.rst).

The CI dry run (`bash .ci/run`, empty HOME, clean clone) passed on
commit 8302e2b in 932 s with the antenna stage of route-30e running
beside it: bench 12 of 12 runs, mutants 26 of 30 (20 of 20 in control,
the four survivors listed below), coverage 99.751% of lines and 99.738%
of branches, and every own check of `make test`. A second dry run passed
on commit cfda3a5, which adds the eco stage's incremental global routes
and the run records, in 980 s with the same figures, and a third on
commit bc6412a, which adds route-30f's `btu_eco` figures, eco/cells.txt
and runs/signoff.csv, in 834 s; the commits after it change the README
only.

Release 1.1 keeps release 1.0's RTL, outline (2196.00 x 1689.66 um), pins,
constraints, limits and repair margins, and spends less power and area:

| figure | release 1.0 (route-20) | release 1.1 (route-28) |
| --- | --- | --- |
| `btu` power, workload run, typical corner | 61.457 mW | 54.347 mW |
| `btu` clock power | 21.360 mW | 14.494 mW |
| `btu` cell area | 1,088,872 um2 | 1,015,229 um2 |
| `btu` placed cells, fill aside | 48,921 | 47,264 |
| `btu` setup, `func`, slow corner | +0.153 ns | +0.268 ns |
| `btu` hold, fast corner | +0.053 ns | +0.059 ns |
| `btu` port skew (limit 0.5 ns) | 0.400 ns | 0.277 ns |
| `btu` clock-pin slew (limit 150 ps) | 71.8 ps | 81.0 ps |
| `btu_eco` setup, slow corner | +0.100 ns | +0.169 ns |
| `btu_eco` power | 61.508 mW | 54.388 mW |
| `btu_eco` cells added by the ECO (script's count) | 109 | 105 |

Where the power and area went (runs/route-27.rst gives each lever and the
trials of it; runs/route-22.rst and runs/cts-2.rst the earlier ones):

- Clock tree (-554 cells, -6.84 mW): root buffer `sg13g2_buf_8` and sink
  buffer `sg13g2_buf_4` chosen from the library and the layer RC, no dummy
  loads, and the tree's latency chains built of `sg13g2_buf_2` instead of
  `sg13g2_buf_16`.
- Hold buffers (-764 cells): scan chains ordered by clock-tree leaf after
  the tree, and SRAM clock leads aimed over the SRAM model's input hold
  time.
- Long-wire repeaters (-182 cells, -18,567 um2): `sg13g2_buf_8` at a
  spacing derived from the layer RC (floorplan chapter, "Repeaters"), the
  largest buffers kept for electrical repair.
- Setup and port skew: the packer's own logic stays in its channel by a
  placement rule from the data flow, and late port branches move to
  earlier tree nets; the worst path is now in the `mot` write compressor.
- Closure: the timing ECO on the routed block repairs nets over a
  capacitance limit, and the functional ECO stage repairs nets over the
  kit's limits on extracted parasitics and chooses its round by them.

**Release 1.0** is commit 0a43867, built and signed off by run route-20
(runs/route-20.rst); a clean rebuild of commit 0c2fe62 (run route-21) gave
the same verdicts and figures in 6 h 05 min at 8 threads. Rebuild it from
0a43867 to reproduce it.

The RTL is frozen (commit a8d725f, `HIST_DEPTH` 2) apart from the changes
that the specification lists under "RTL freeze", each with the report or
test that gave its reason. Every `signoff` figure reads the slow corner at
the kit's maximum RC (capacitance times 1.12) and the fast corner at its
minimum (times 0.88).

The functional ECO revision `btu_eco` is built by a script on the routed
base (flow/eco_functional.tcl, `make eco-layout`), and `make signoff` runs
it and its sign-off after the base: the patch is derived from the revised
RTL and proved point by point, new flops go on clock-gate leaves with free
slots and into the scan chains, repair is limited to the ECO's nets, only
touched nets are rerouted, and everything else stays frozen, which
`signoff`'s frozen check confirms. In route-28 the ECO added 105 cells (5
antenna diodes among them) and resized 3 base cells in place (the
script's count, at most 200; `signoff` counts 100 added) and rerouted 190
nets. Its first extracted round read -1.238 ns of setup and one register
output over the kit's capacitance limit, which got a buffer beside its
driver; round 1 read +0.169 ns with no net over a limit and was handed
on.

`make views` writes the hand-off views of both revisions (below); route-28
built and checked them.

| target | specification | measured (route-30f, `btu`) | source |
| --- | --- | --- | --- |
| packer throughput, workload run | at least 0.99 frame words per `clk_core` cycle | 0.9979 | bench `workload` |
| size | about 30,000 cells, `HIST_DEPTH` 2 to 8 | 35,554 cells after synthesis at `HIST_DEPTH` 2, the smallest setting; 48,985 placed cells, fill aside, 1,435 of them spare cells (by class in runs/route-30f.rst) | `signoff`; scripts/cell_classes.py |
| `clk_core` 115 MHz, `clk_mac` 125 MHz, `clk_reg` 50 MHz | WNS 0 after routing | `clk_core` setup +0.221 ns at the slow corner (+1.999 typical, +2.992 fast); `clk_mac` and `clk_reg` met; shift +9.587 ns | `signoff` |
| hold, 50 ps | no violation | +0.015 ns at the fast corner, +0.064 typical, +0.087 slow; shift +0.015 ns | `signoff` |
| power, cell area | no limit; release 1.1 spends less than release 1.0 (61.457 mW, 1,088,872 um2) | 55.242 mW on the workload run (clock 14.992 mW; spare cells 0.382 mW); 1,036,639 um2 | `signoff` |
| utilization at the floorplan | 56%, 1.3 to 1 | 55.6%, 1.300 to 1 | floorplan check |
| density per floorplan region | at most 55% | 49.7% worst at the floorplan (west `dsp` band); 55.2% worst as placed (packer) | floorplan check |
| record latency, uncontended | at most 8 `clk_core` cycles | at most 8 on all six channels, also when an enable falls during a time record | `make check-latency`, `make check-enable-fall` |
| time record at a distance of 2^31 | as specified | exact on all six channels, and timestamps across 2^32 and 2^48 | `make check-distance` |
| SRAM clock lead | at least 0.3 ns slow, 0.1 ns fast | 0.662 to 1.518 ns slow, 0.268 to 0.623 ns fast on the routed block | `make check-clock-tree` |
| clock-pin slew, port skew | 150 ps typical; 0.5 ns | 82.9 ps worst clock-pin slew; port skew 0.467 ns (`clk_core`, slow corner, set by a spare register) | `signoff` |
| routing | no overflow, no DRC | global overflow 0; detailed route ended after 17 passes with 2 faults, which the antenna stage's reroutes cleared; 0 after the eco stage | `signoff` |
| static IR drop | 3% per rail | 0.179% worst (55.2 mW on the workload run) | `signoff` |
| DRC, LVS | clean | 0 DRC markers; LVS clean | `signoff` |
| antennas | clean | no net over the ratio | `signoff` |
| electrical | no pin over its slew or capacitance limit | none over | `signoff` |
| mutants, coverage | 85% of 30, 70% of 20 in control; 90% | 86.7% (26 of 30), 100% in control; 99.75% of lines, 99.74% of branches | `signoff` |

| target | specification | measured (route-30f, `btu_eco`) | source |
| --- | --- | --- | --- |
| ECO size and freeze | at most 200 cells added or moved; everything else frozen | 166 added (patch 85, then repair and antenna diodes), 1 resized in place, 0 moved or removed (eco/cells.txt); frozen placement, tree, pins, pin order, outline and ports unchanged | ECO script; `signoff` frozen |
| `clk_core` 115 MHz | WNS 0 after routing | setup +0.051 ns at the slow corner (+1.901 typical, +2.937 fast); shift +9.585 ns | `signoff` |
| hold | no violation | +0.012 ns at the fast corner; shift +0.012 ns | `signoff` |
| clock-pin slew, port skew | 150 ps typical; 0.5 ns | 81.9 ps; 0.491 ns (set by a spare register) | `signoff` |
| equivalence, DRC, LVS, antennas, electrical | proved; clean | ECO netlist proved against the patched RTL; 0 DRC markers; LVS clean; no antenna net; no pin over its limits | `signoff` |
| static IR drop | 3% per rail | 0.171% worst (55.3 mW) | `signoff` |
| power, cell area | no limit | 55.324 mW (clock 15.011 mW); 1,040,613 um2; 49,151 placed cells | `signoff` |
| packer throughput, workload run | at least 0.99 | 0.9979 | bench `workload` |
| mutants, coverage | 85% of 30, 70% of 20 in control; 90% | 86.7%, 100% in control; 99.76% of lines, 99.74% of branches | `signoff` |
| scan | every chain shifts | shift in the gate-level simulation of the final netlist, and its cut-chain bad case fails | `make check-scan-eco` |

The CI dry run (`bash .ci/run` with an empty HOME on a clean clone)
passed on f3b6076 in 873 s and on 2f3c083, which adds route-28's records,
in 687 s; the commit after 2f3c083 changes this sentence only.

## Known gaps in verification

- The time record at a distance of 2^31 cycles and timestamps across 2^32
  and 2^48 are checked on the RTL by the distance bench, which skips idle
  time by presetting the timestamp and the distance counts
  (doc/verification.rst). It runs on the RTL only, with idle queues, one
  event per channel and distance, and it takes the offset between cycle
  and timestamp from its first time record.
- Mutant survivors that no short test reaches: a packer clock-gate enable term
  (power only), a timestamp bit that changes after 2^28 cycles, a record bit
  that is 0 anyway, and a lost reset on a FIFO read flag that the reset
  synchronizer's release makes redundant.
- The scan shift simulation is two-state with zero delay: it proves that
  every chain connects and shifts, not shift timing, which static timing in
  `shift` covers.
- The record-latency bench measures uncontended records at `HIST_DEPTH` 2
  only, and its "no record on a channel" failure has no bad case.
- The TopMetal2 spacing check breaks a side-by-side run at every edge of a
  merged shape, as the kit's deck does.
- The constraints set no clock-path slew limit, so no own clock-slew
  measurement is kept; `signoff`'s clocks check reads the clock-pin slew.
- The bench cannot see when a settings transfer begins, so "two writes
  before a transfer take effect together" is checked only as per-port order.

- The timing round on the routed block did not improve setup in four
  attempts (route-12e stalled at 223 to 280 router faults, route-12x ended
  with 17 faults and -2.012 ns, route-14e with 3 faults and -1.850 ns,
  route-17e took -0.852 ns to -1.076 ns), nor in route-30, whose second
  round went from -0.028 ns to -0.280 ns. Since commit 28fbb4d it sizes on
  the extracted wires, and since d05e17d it routes globally only the nets
  that it edits; route-30f's one round took -0.330 ns to +0.221 ns with one
  move. Its setup repair only resizes within a cell family; the buffers
  that it puts beside weak drivers and beside drivers of nets over a limit,
  and its hold repair, are still timed on placement estimates of the nets
  that they make. The stage keeps its last round, whichever round was
  better, and it reports the router faults of a round without stopping on
  them (route-30e ended with 141; `signoff` failed it). No bad case plants
  a weak driver or a worse later round.
- The second timing repair round at global route can make a clock group
  worse and is kept: in route-30 it took `clk_mac` from +0.646 ns to
  -0.772 ns (a `sg13g2_nor3_2` left driving 277 um), which the detailed
  route and the eco stage then brought to +0.280 ns.
- In route-30f the port skew of `clk_core` (0.467 ns against 0.5 ns) is
  set by a spare register, `spare_packer_5_sdfrbpq_1_1`, which `signoff`
  counts among its 363 port registers (0.491 ns in `btu_eco`, 9 ps under
  the limit); the skew of the design's own port registers was not
  measured apart.
- Release 1.0 (route-20): its worst setup path (+0.153 ns,
  `u_packer.marked[13]` to `u_packer.buffer_length_1[3]`) leaves the
  packer's channel round frame buffer 0, and its port skew (0.400 ns) is set
  by a late register (`u_packer.u_sync_mac.first_stage[3]`) that its tree
  stage reported and left. Release 1.1 keeps the packer's own logic in
  its channel and moves late port branches (route-28: +0.268 ns, port skew
  0.277 ns); its worst path is in the `mot` write compressor, and
  `btu_eco`'s setup margin (+0.169 ns) no longer rests on the packer's
  path round frame buffer 0.
- The ECO's selects of the packer's length registers are still copies of
  the revision netlist's cone (five to six gates and a buffer after the
  base's path), since no revision net or two-input gate of that cone gives
  the new term as one gate after the layout's own select (scratch trial,
  run eco-6).
- Release 1.0's ECO stage picked the best extracted round by its slew and
  capacitance faults counted against the repair's limit, which is tighter
  than the kit's: every round of route-20 had 194 to 197 such faults (169
  to 184 in route-27), so the choice fell to setup and hold slack alone,
  and in route-27 a register output at 363 fF stood in every round and
  failed `btu_eco`'s sign-off. Release 1.1's stage counts and repairs the
  nets over the kit's limits instead (route-28 buffered that one net
  beside its driver); the stage has no bad case that plants such a net.
- The prefetch buffers' pending-word counts were split by the floorplan's
  vote between the prefetch region and the `mot` FIFO channel, 250 um apart
  (route-22, route-26b; eco-7 read -2.85 ns there once a net was rerouted).
  The global placement now moves each count with its own gates to the median
  of its pins, and the floorplan check holds each count's registers within a
  half-perimeter of 80 um (every count within it at the global placement
  of the CI dry run of 47949ba).
- The base carries 41 clusters of spare cells (floorplan chapter, "Spare
  cells"), but no metal-only stage and no `btu_metal` configuration exist:
  signoff/btu_metal.limits.toml stands without a configuration that uses
  it, and the design review's spare-cell fixes that rely on such a build
  are plans (design review, "Spare cells"). A spare register used as a
  synchronizer's first stage would also drive the next flop's scan input
  (SP-11, not fixed).
- The packer rule counts the nets across the region's edge at the
  floorplan, before placement and repair; the count is not measured again
  later.
- The tree stage's late-branch moves are judged on placement estimates
  only: a round of moves that leaves the worst port register further from
  the mean is taken back (route-27 took back one), but a move that helps
  there and hurts once routed is not caught before sign-off. In route-27
  and route-28 four SRAM clock pins of three macros ended with fast-corner
  leads of 0.289 to 0.291 ns, below
  the tree stage's aim of 0.45 ns (the limit is 0.1 ns), and their inputs
  keep hold buffers.
- The ECO's own checks do not plant a fault in the round choice: no test
  makes a later round worse and checks that the earlier one is handed on.
  Route-20 handed on its last extracted round, and in route-28 round 2
  had nothing to route, so the choice between two rounds that differ was
  not exercised in a release build.
- The packer's RTL-freeze change was proved equivalent to the packer before
  it in a scratch Yosys run (clock gate taken as a wire); that proof is not
  part of `make test`. The bench, the model and sign-off's equivalence of
  the netlist to the new RTL are.
- The lockstep check of the ECO revision against the base (make
  check-eco-lockstep, bit off, random traffic, flushes, register writes and
  resets) matches both revisions cycle for cycle on seeds 1 to 8 (1 to 3 by
  default). Seeds 3, 4, 7 and 8 used to trip the compressor's latency
  assertion, a fault of the frozen RTL that the compressor fix (design
  review CR-3) removed.
- The bench's scoreboard cannot see when a record is coded, so after a
  channel closure it demands a time record only where the closure came
  after the previous event's handshake and after the stream start of the
  frame holding the channel's last time record (verification plan, "Time
  records after a closure"). A time record coded before the closure whose
  frame left after it began lifts the demand for the next event, which may
  then carry a time record or not. The scoreboard before commit e350590
  opened the window at the previous handshake alone and failed an event
  whose time record an older queued event had taken; the stall run now
  reaches that case, and the scoreboard of 3ee43f2 fails it with "no time
  record before address 0x4f002000" at 644124.7 ns.
- The crossing-reset bench reads internal names, so it runs on the RTL only,
  not on the netlists. The buffer crossing has no planted fault of its own:
  its RTL was already correct, and only the configuration and status
  crossings fail in the bad case. The holding-flop fault of the RTL before
  the repair shows at 4 of the 48 register-reset trials, at the phases where
  the core's synchronizer still carries the cut request.
- The block reset needs idle snooped ports, which the bench gives it; no
  check sees a block reset asserted with a transaction outstanding, because
  the block cannot tell.
- The twelve bench runs take about 37 s on an idle machine and 43 s under
  the load of a layout run (CI dry run of commit eb0f0fe), where `signoff`
  notes that over 40 s slows gatesim and mutants.
- The bench's flush windows end at the first read that finds FLUSH at 0, so
  in runs that do not poll (random flush writes in `regs`) a second frame
  closed for flush is caught by the count per write only.
- The bench cannot make the idle close meet a full or a flush close in one
  cycle through the ports; that precedence is checked by the model's tests
  only.
- The route stage's own antenna round after the detailed route (off by
  default) inserted 491 diodes in run route-8 and moved 116 cells, and the
  router then began again from its pass 0 over the whole block. The diodes
  on the routed wires now go in at the eco stage with every other cell
  locked (runs route-17, route-17e).
- Along the north and south edges the outermost Metal1 rails and their via
  stacks reach up to 0.63 um past the outline (TopMetal1), so the abstract
  blocks that band (doc/integration.rst).
- The development build of route-12 at 8 threads and the clean build at 7
  gave a byte-identical final DEF; other thread counts were not compared.
- The wire model is fitted to one layout (route-8a); for 80% of its nets the
  extracted capacitance lies within 0.87 to 1.25 times the fit. Its factors
  per corner (1.12 slow, 0.88 fast) are those of `signoff`'s SPEF, read off
  route-12's sign-off run.

## Layout of the repository

| path | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; top `btu` |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `model/`, `tests/model/` | Python reference model of record coding, decoding and framing, with its tests |
| `tests/cases/`, `tests/reports/`, `tests/xcheck/`, `tests/latency/`, `tests/distance/`, `tests/eco/` | directed cases written by the model's generator, bad inputs for the project's own checks, planted inputs of the run records' report scripts, the four-state bench, the record-latency bench, the distance bench and the ECO lockstep bench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage, through routing, the eco stage, the functional ECO layout and the hand-off views |
| `eco/` | the functional ECO revision `btu_eco` as patches to a copy of the sources |
| `mk/` | make targets of the project's own checks, the ECO revision and the hand-off views |
| `scripts/` | the project's own checks (floorplan targets, port B reset structure, four-state reset simulation, scan shift, clock tree, TopMetal2 spacing, record latency) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface description, floorplan, verification plan, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Hand-off views

`make views` writes them for each revision from its routed build; they are
not committed. doc/integration.rst describes how to place, connect and time
the block.

| view | file in build/views/REVISION/ | from |
| --- | --- | --- |
| layout | btu.gds | 6_final.gds, copied |
| abstract | btu.lef | write_abstract_lef, every used layer blocked |
| timing models | btu_slow.lib, btu_typ.lib, btu_fast.lib | write_timing_model, one session per corner, `func` mode, no input drivers |
| netlist | btu.v | 6_final.v, copied |
| parasitics | btu_slow.spef, btu_typ.spef, btu_fast.spef | final extraction, capacitance times 1.12, 1 and 0.88 |
| constraints | btu_func.sdc, btu_shift.sdc | write_sdc on the routed block |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator 5, KLayout with its Python
module, Python 3.11 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT` with
OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.

## Commands

    make test        # the test command: model tests, signoff lock, design,
                     # bench, mutants and coverage, the flow through global
                     # placement with the early sign-off and the floorplan
                     # check, the scan shift simulation of the placed chains,
                     # the port B reset check, the four-state reset simulation,
                     # the record-latency, enable-fall, distance and
                     # crossing-reset benches,
                     # the TopMetal2 check's and the views check's bad cases,
                     # and the run records' report scripts on planted cases
                     # (about 25 minutes on 8 threads)
    make gds         # synthesis to the streamed layout (build/btu/); the
                     # antenna stage (make antenna) puts diodes on routed
                     # antenna faults, and the eco stage (make eco) runs up
                     # to two timing rounds from its database while a slack
                     # misses or a net is over a slew or capacitance limit
                     # (ECO_ROUNDS=0 turns them off)
    make signoff     # both revisions' layouts, the signoff command on each,
                     # every own check and the views, each run whatever the
                     # others gave, in three lanes once the base layout
                     # is built (3 h 24 min at THREADS=8 in route-28, from
                     # an empty build folder, with a 15-minute CI dry run
                     # beside it at its start)
    make check-distance  # time records at a distance of 2^31 cycles and
                     # timestamps across 2^32 and 2^48 (about 15 s);
                     # check-distance-bad runs the two one-cycle-off patches
    make eco-source  # the ECO revision's patched copy (build/btu_eco/source/)
    make eco-synth   # its synthesis (build/btu_eco/1_synth.v)
    make check-eco-lockstep  # base and ECO revision side by side, bit off
    make check-enable-fall   # enable falls while time records are coded
                     # (about 20 s); check-enable-fall-bad runs the
                     # compressor of the freeze, which must fail
    make check-crossing-reset  # held data of every crossing against a
                     # reset of either side in each cycle of its handshake
                     # (about 15 s); check-crossing-reset-bad runs the RTL
                     # before its repair, which must fail
    make eco-layout  # the ECO revision's layout on the routed base
                     # (build/btu_eco/)
    make signoff-eco # eco-layout, signoff on btu_eco and the ECO's own checks
    make views       # hand-off views of both revisions from their routed
                     # builds into build/views/btu/ and build/views/btu_eco/;
                     # fails for a revision without a routed layout
    make check-views # corner conditions and clock-to-output order of the
                     # timing models; check-views-bad runs its bad case
    make layout-image  # picture of the routed layout (build/btu/route.png)
    make image       # placement picture

`build/` is scratch space; every result is rebuilt from committed files. A
stage reruns when the content of its inputs changes.
