# HASE-BTU

HASE-BTU is the bus-trace streaming unit of an industrial control SoC. It
observes the address and response handshakes of three AXI4 ports (CPU
cluster, DSP, motion accelerator), codes each traced handshake into a record
of one to three 32-bit words against a short address history and a
timestamp, buffers the records per channel in six trace FIFOs and packs them
into Ethernet frames that leave as a 32-bit AXI4-Stream to the SoC's Gigabit
MAC. It is one flat block, `btu`, in IHP SG13G2 with eight two-port 512x32
SRAMs, at 115 MHz.

<img src="runs/route-8a.png" width="420" alt="routed btu, full detailed route of run route-8a">

The picture is the full detailed route of run route-8a, Metal2 to
TopMetal2: the FIFO column of three facing SRAM pairs 630 um from the west
edge, capture and compression of the three ports west of it, the
frame-buffer pair in the east half with the packer between them, the
prefetch strip between the two, the frame output on the east edge and the
register block in the south-east. Metal5 crosses the SRAMs. runs/place-6.png
shows the placed units in colour.

## Status

The design is **not signed off**. The RTL is frozen (commit a8d725f,
`HIST_DEPTH` 2) and the outline fixed at 2196.00 x 1689.66 um. The RTL, the
testbench, the reference model, the constraints and the flow exist at full
size, and every bench run passes.

Changed in the flow since run route-8a (commits c707db7 to 3208d99), and
not yet measured by `signoff` on a finished layout:

- The flow's wire model. Every stage now estimates wires with a resistance
  and capacitance per layer fitted to route-8a's extraction
  (flow/layer_rc.tcl, written by scripts/fit_layer_rc.py). The kit
  platform's values put Metal5 at 0.086 fF/um where this block's extraction
  has 0.199 fF/um, and route-8a's worst setup net, 313 fF extracted, at
  182 fF.
- Antenna diodes at global route, before the detailed route: in run
  route-10 the repair found 404 nets and left none (304 diodes).
- Far clock leaves split at the tree stage (32 leaves, 78 buffers in
  route-10), where the clock-pin slew misses of route-8a came from.
- Scan chain ends on flops with no clock gate in front: route-8a's port
  skew miss (0.955 ns, limit 0.5 ns) was a chain head behind the prefetch
  slots' clock gate.

Open: `clk_core` setup, and with it hold, electrical limits and the
routing faults that a late repair brings. What limits setup is the
floorplan: no signal layer crosses the SRAM rows vertically, so the global
router clears 9,753 vertical overflows over the macros by detours round
their ends, and the packer's paths from the prefetch buffers, which run up
the prefetch strip beside the frame buffers, take some of them (run
route-10g: setup at global route -0.91 ns without the router's congestion
iterations, -5.03 ns with them; runs/route-10.rst). Three attempts have
missed the target: repair at global route on the kit's wire model (route-6
and route-8a, -2.72 ns in `signoff`), a timing ECO round after the
detailed route (route-8e, whose detailed route did not finish), and repair
on the fitted wire model (route-10, -5.63 ns at global route). The release
build of the current flow from a clean checkout (run route-10) was in the
passes of its detailed route at hard places when these figures were
written, so `make signoff` has not yet run to the end from a clean
checkout, and the signed-off figures below are still route-8a's. The
timing ECO round is off by default (`ECO_ROUNDS=1` runs one): its only
full-size run did not finish its detailed route. The functional ECO
revision `btu_eco` has not been built.

Figures come from runs route-6 and route-8a: the global route of route-6
(flow of commit 92976ce) routed by the detailed-route stage of commit
129500b and finished by the ECO stage with no round and the final stage of
commit a6a8680, on the frozen RTL; the bench, mutant and coverage figures
from the same sign-off run. Global-route figures of the current flow come
from run route-10 (commit d66433b).

| target | specification | measured | source |
| --- | --- | --- | --- |
| packer throughput, workload run | at least 0.99 frame words per `clk_core` cycle | 0.9979 | bench `workload` |
| size | about 30,000 cells, `HIST_DEPTH` 2 to 8 | 36,448 cells after synthesis at `HIST_DEPTH` 2, the nearest setting; 48,033 placed cells in the routed block, fill aside | runs route-7, route-8a; runs/place-3.rst gives 2, 4 and 8 |
| `clk_core` 115 MHz, slow corner, setup | WNS 0 after routing | -2.72 ns in `signoff` on the full route with no ECO round (99 endpoints); -5.63 ns at global route with the fitted wire model (102 endpoints) | runs route-8a, route-10 |
| `clk_mac` 125 MHz, setup | WNS 0 after routing | +0.581 ns at global route; +0.755 ns extracted on the full route | runs route-6, route-8 |
| `clk_reg` 50 MHz, setup | WNS 0 after routing | +10.05 ns at global route; +9.995 ns extracted on the full route | runs route-6, route-8 |
| hold, 50 ps, fast corner | no violation | -0.365 ns at global route; -0.411 ns in `signoff` on the full route (fast corner, 878 endpoints; -0.434 ns typical) | runs route-6, route-8a |
| utilization at the floorplan | 56%, 1.3 to 1 | 56.0%, 1.300 to 1 | floorplan check |
| density per floorplan region | at most 55% | 51.1% worst (west `dsp` band) | floorplan check |
| record latency, uncontended | at most 8 `clk_core` cycles | 5 to 7, 8 after a time record, on all six channels | `make check-latency` |
| SRAM clock lead | at least 0.3 ns slow, 0.1 ns fast | on the full route the `cpu` read FIFO leads by 0.280 ns slow and -0.055 ns fast (fails); the other macros by 0.45 to 1.05 ns slow, 0.23 to 0.45 ns fast | `make check-clock-tree`, run route-8a |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 95% (19 of 20) in control | `signoff run --only mutants` |
| coverage | 90% of lines and branches | 99.75% of lines, 99.73% of branches | `signoff run --only coverage` |
| routing | no overflow, no DRC | global overflow 0; 3 router faults after 24 detailed passes; `signoff` reads 3 router faults and 4 shorts | runs route-6, route-8, route-8a |
| static IR drop | 3% per rail | 0.19% worst (58.6 mW on the workload run) | `signoff`, run route-8a |
| DRC, LVS, antennas | clean | 335 antenna nets (no diodes in this layout), 3 LVS shorts, 3 DRC markers (M2.a 2, M2.b 1, where south pins meet the grid's via stacks; the pins now keep clear of them, not yet routed) | `signoff`, run route-8a |
| control outputs after each reset, four-state | never unknown | never unknown in 5,662 checks | `make check-xprop` |
| scan | eight chains, full scan | eight chains over 9,914 flops shift a pattern end to end in the final netlist | `make check-scan`, run route-8a |
| TopMetal2 spacing (TM2.bR) | 5 um beside a line over 5 um wide | no TopMetal2 line wider than 5 um, so no pair to check | `make check-tm2`, run route-8a |

## Known gaps in verification

- The time record forced by a delta of 2^31 cycles or more, and timestamps
  across 2^32, are covered by the model's tests alone, not by the top-level
  bench (a 2^31-cycle gap is 18.7 s of simulated time) and not by a proof of
  the RTL. Coverage misses exactly this: the carry into the timestamp's high
  counter (99.75% of lines, 99.73% of branches).
- Mutant survivors that no short test reaches: a packer clock-gate enable term
  (power only), a timestamp bit that changes after 2^28 cycles, a record bit
  that is 0 anyway, a lost reset on a FIFO read flag that the reset
  synchronizer's release makes redundant, and a queue-slot load that is
  always followed by a fresh load.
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

- The timing ECO round has run on the route-7 database with three router
  passes only (a test of its steps); its first round on the full route
  (run route-8e) had not finished its detailed route when these figures
  were written. An antenna round after an ECO round's detailed route
  stopped with DRT-0352 (input route guides congested) in that test; such
  rounds are off by default.
- The route stage's own antenna round inserted its 491 diodes, but its
  next router pass left 20,076 faults where the route had ended at 3 (run
  route-8); the cause was not read.
- The ECO stage's global route before its detailed route finished with
  congestion (GRT-0115) in run route-8e, and its legalization moved the new
  cells by 72 um on average; that round's detailed route ran for over three
  hours without finishing. The stage now takes the route stage's layer
  adjustments; no round has run since.
- Run route-6's global route ran at 6 threads and route-8's detailed route
  at 12; a rebuild at another thread count (`make THREADS=N`) may differ in
  detail (the global route of route-10's tree gave the same slack at 3
  threads as at 12). `make signoff` has not yet run from a clean checkout
  to the end: in run route-10 the detailed route was in its pass 18 of 24
  after 4 h 38 min, its passes from the tenth on taking 15 to 30 minutes at
  a few hard places that the router did not report before its end (the
  stage now writes its faults after every pass). A second route of the
  route-9 global route (run route-9d) slowed the same way.
- The wire model is fitted to one layout (route-8a); for 80% of its nets the
  extracted capacitance lies within 0.87 to 1.25 times the fit.

## Layout of the repository

| path | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; top `btu` |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `model/`, `tests/model/` | Python reference model of record coding, decoding and framing, with its tests |
| `tests/cases/`, `tests/xcheck/`, `tests/latency/` | directed cases written by the model's generator, bad inputs for the project's own checks, the four-state bench and the record-latency bench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage, through routing and the timing ECO |
| `mk/` | make targets of the project's own checks |
| `scripts/` | the project's own checks (floorplan targets, port B reset structure, four-state reset simulation, scan shift, clock tree, TopMetal2 spacing, record latency) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface description, floorplan, design review |
| `runs/` | table of runs and a record of each run that decided something |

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
                     # the record-latency bench and the TopMetal2 check's bad
                     # case (about 7 minutes on 8 threads)
    make gds         # synthesis to the streamed layout (build/btu/);
                     # ECO_ROUNDS=1 adds a timing ECO round after the
                     # detailed route (none by default: no round's detailed
                     # route has yet finished on the full block)
    make signoff     # the layout, the signoff command and every own check,
                     # each run whatever the others gave (hours)
    make image       # placement picture

`build/` is scratch space; every result is rebuilt from committed files. A
stage reruns when the content of its inputs changes.
