# HASE-BTU

HASE-BTU is the bus-trace streaming unit of an industrial control SoC. It
observes the address and response handshakes of three AXI4 ports (CPU
cluster, DSP, motion accelerator), codes each traced handshake into a record
of one to three 32-bit words against a short address history and a
timestamp, buffers the records per channel in six trace FIFOs and packs them
into Ethernet frames that leave as a 32-bit AXI4-Stream to the SoC's Gigabit
MAC. It is one flat block, `btu`, in IHP SG13G2 with eight two-port 512x32
SRAMs, at 115 MHz.

<img src="runs/route-1.png" width="420" alt="routed btu, trial route">

The picture is the trial route of run route-1, Metal2 to TopMetal2: the FIFO
column of three facing SRAM pairs 630 um from the west edge, capture and
compression of the three ports west of it, the frame-buffer pair in the east
half with the packer between them, the prefetch strip between the two, the
frame output on the east edge and the register block in the south-east.
runs/place-6.png shows the placed units in colour.

## Status

The design is **not signed off**. The RTL is frozen (commit a8d725f,
`HIST_DEPTH` 2) and the outline fixed at 2196.00 x 1689.66 um. The RTL, the
testbench, the reference model, the constraints and the flow exist at full
size, and every bench run passes. The flow runs from synthesis through clock
trees, global routing and a detailed route, but the detailed route does not
converge: the global router counts no routing track over the SRAMs, every
crossing of the FIFO column takes one of three 124 um channels, and a trial
route of four passes ends with 7,015 router violations. `signoff` ran on
that trial layout: the functional, structural, crossing, power-grid, IR and
constraint checks pass; slack, clocks, electrical, routing, antennas, DRC and
LVS are open. Every open item is listed in `signoff/pending` with its figure, and runs/route-1.rst
gives the causes and the next attempts. The functional ECO revision
`btu_eco` has not been built.

Figures come from run cts-1 (flow of commit 4d00cbf) and run route-1
(global route at 41a8215, detailed route at 56ba84d), on the frozen RTL; the
bench, mutant and coverage figures from the CI run of commit 0829d93, whose
bench is the current one.

| target | specification | measured | source |
| --- | --- | --- | --- |
| packer throughput, workload run | at least 0.99 frame words per `clk_core` cycle | 0.9979 | bench `workload` |
| size | about 30,000 cells, `HIST_DEPTH` 2 to 8 | 36,448 cells after synthesis at `HIST_DEPTH` 2, the nearest setting; 48,980 placed cells in the trial route, fill aside | run cts-1; runs/place-3.rst gives 2, 4 and 8 |
| `clk_core` 115 MHz, slow corner, setup | WNS 0 after routing | -0.024 ns after the tree; -3.60 ns in `signoff` on the trial route (214 endpoints) | runs cts-1, route-1 |
| `clk_mac` 125 MHz, setup | WNS 0 after routing | +0.103 ns after the tree; +0.131 ns extracted on the trial route | runs cts-1, route-1 |
| `clk_reg` 50 MHz, setup | WNS 0 after routing | +9.92 ns after the tree; +9.44 ns extracted on the trial route | runs cts-1, route-1 |
| hold, 50 ps, fast corner | no violation | +0.027 ns after the tree; -0.081 ns in `signoff` on the trial route (fast corner, 18 endpoints) | runs cts-1, route-1 |
| utilization at the floorplan | 56%, 1.3 to 1 | 56.0%, 1.300 to 1 | floorplan check |
| density per floorplan region | at most 55% | 51.2% worst (west `dsp` band) | floorplan check |
| record latency, uncontended | at most 8 `clk_core` cycles | 5 to 7, 8 after a time record, on all six channels | `make check-latency` |
| SRAM clock lead | at least 0.3 ns slow, 0.1 ns fast | 0.47 to 1.01 ns slow, 0.25 to 0.44 ns fast after the tree; on the trial route the `cpu` FIFOs lead by 0.004 ns fast (fails) | `make check-clock-tree`, runs cts-1, route-1 |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 95% (19 of 20) in control | `signoff run --only mutants` |
| coverage | 90% of lines and branches | 99.75% of lines, 99.73% of branches | `signoff run --only coverage` |
| routing | no overflow, no DRC | global overflow 1,685; 7,015 violations after four detailed passes | run route-1 |
| static IR drop | 3% per rail | 0.28% on VDD, 0.23% on VSS (59.4 mW on the workload run) | `signoff`, run route-1 |
| DRC, LVS, antennas | clean | 489 antenna nets, 167 LVS shorts, 1,463 DRC markers (949 of them M2.b) | `signoff`, run route-1 |
| control outputs after each reset, four-state | never unknown | never unknown in 5,662 checks | `make check-xprop` |
| scan | eight chains, full scan | eight chains over 9,914 flops shift a pattern end to end | `make check-scan` |
| TopMetal2 spacing (TM2.bR) | 5 um beside a line over 5 um wide | no TopMetal2 line wider than 5 um, so no pair to check | `make check-tm2`, run route-1 |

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

## Layout of the repository

| path | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; top `btu` |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `model/`, `tests/model/` | Python reference model of record coding, decoding and framing, with its tests |
| `tests/cases/`, `tests/xcheck/`, `tests/latency/` | directed cases written by the model's generator, bad inputs for the project's own checks, the four-state bench and the record-latency bench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage, through routing |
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
                     # ROUTE_PASSES=3 ANTENNA_ROUNDS=0 gives the trial route
                     # of run route-1
    make signoff     # the layout, the signoff command and every own check,
                     # each run whatever the others gave (hours)
    make image       # placement picture

`build/` is scratch space; every result is rebuilt from committed files. A
stage reruns when the content of its inputs changes.
