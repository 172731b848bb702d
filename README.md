# HASE-BTU

HASE-BTU is the bus-trace streaming unit of an industrial control SoC. It
observes the address and response handshakes of three AXI4 ports (CPU
cluster, DSP, motion accelerator), codes each traced handshake into a record
of one to three 32-bit words against a short address history and a
timestamp, buffers the records per channel in six trace FIFOs and packs them
into Ethernet frames that leave as a 32-bit AXI4-Stream to the SoC's Gigabit
MAC. It is one flat block, `btu`, in IHP SG13G2 with eight two-port 512x32
SRAMs, at 115 MHz.

<img src="runs/route-12.png" width="420" alt="routed btu, run route-12">

The picture is the routed layout of run route-12, Metal2 to TopMetal2: the
FIFO column of three facing SRAM pairs 630 um from the west edge, capture
and compression of the three ports west of it, the frame-buffer pair in the
north-east corner with the packer between them, the prefetch buffers below
it, the frame output on the east edge and the register block along the
south edge. Metal5 crosses the SRAMs. runs/place-6.png shows the placed
units of an earlier floorplan in colour.

## Status

The design is **not signed off**. The RTL is frozen (commit a8d725f,
`HIST_DEPTH` 2) and the outline fixed at 2196.00 x 1689.66 um. The RTL, the
testbench, the reference model, the constraints and the flow exist at full
size, and every bench run passes.

`make signoff` has run from a clean checkout to the end (run route-12,
commit 610fd7e, 7 threads): synthesis to GDS in 1 h 18 min, then `signoff`
whole and every own check. The detailed route ends clean, and routing, DRC
(862 rules) and LVS pass. `signoff` gives SIGNOFF FAIL only because the
pending rows of routing, DRC and LVS had nothing left under them; those
rows are removed.

Closed in route-12: routing, DRC, LVS, IR drop, power, port skew, the SRAM
clock lead, crossings, equivalence, gate simulation, scan, and every own
check. Open, each in signoff/pending with its figure:

- `clk_core` setup, -1.300 ns at the slow corner (58 endpoints), and hold,
  -0.116 ns at the slow corner and -0.048 ns at the fast one (17 to 24 scan
  inputs). `signoff` times the slow corner at the kit's maximum RC
  (capacitance times 1.12) and the fast one at its minimum (times 0.88);
  the flow had repaired at nominal capacitance and read -0.693 ns on the
  same block. The flow now estimates and reads parasitics per corner in the
  same way and repairs to wider margins (commit d61b215). Its first build
  (run route-13) had not finished its detailed route when these figures
  were written; at its global route every remaining setup miss (-0.892 ns,
  30 endpoints) lies in the capture units' 32-bit distance to the last
  written event, a borrow chain of about 30 cells that repair cannot
  shorten (runs/route-13.rst).
- clock-pin slew, 221.6 ps at the typical corner on 8 pins (limit 150 ps);
- slew and capacitance on 11 and 21 pins, most of them SRAM pins;
- 88 antenna nets after the detailed route (diodes go in at global route,
  where 1 net was left).

The timing ECO round is off by default: on route-12 its detailed route
stalled at 223 to 280 faults (run route-12e), and with parasitics per
corner it ended with 17 faults on one net routed across the FIFO column
and -2.012 ns (run route-12x). The global router now has Metal2 to Metal4
closed over every SRAM (commit df1a008), because the SRAM obstructions left
it a few Metal4 tracks across the column that such nets took (route-13's
remaining faults were mostly of this kind); that change is measured at
global route only. The functional ECO revision `btu_eco` has not been
built.

What changed the routing is the floorplan. The frame-buffer pair stood in
the middle of the east half and closed both vertical layers over 570 um of
its height, and the global router detoured the east half's north-south
nets round it (run route-10: -5.63 ns at global route; its detailed route
had not ended after 4 h 38 min). Against the north edge, level with the
`mot` FIFO pair, the same netlist routed globally at -0.254 ns and in 17
detailed passes (runs/route-11.rst, runs/route-12.rst).

Figures come from run route-12 (commit 610fd7e), from its `signoff` run
unless another source is named; the bench, mutant and coverage figures from
the same run.

| target | specification | measured | source |
| --- | --- | --- | --- |
| packer throughput, workload run | at least 0.99 frame words per `clk_core` cycle | 0.9979 | bench `workload` |
| size | about 30,000 cells, `HIST_DEPTH` 2 to 8 | 36,448 cells after synthesis at `HIST_DEPTH` 2, the nearest setting; 48,222 placed cells in the routed block, fill aside | `signoff`; runs/place-3.rst gives 2, 4 and 8 |
| `clk_core` 115 MHz, setup | WNS 0 after routing | -1.300 ns at the slow corner (58 endpoints); +2.13 ns typical, +3.03 ns fast | `signoff` |
| `clk_mac` 125 MHz and `clk_reg` 50 MHz, setup | WNS 0 after routing | +0.689 ns and +10.13 ns, extracted in the flow at nominal capacitance | final stage |
| hold, 50 ps | no violation | -0.116 ns slow, -0.057 ns typical, -0.048 ns fast (17 to 24 endpoints) | `signoff` |
| utilization at the floorplan | 56%, 1.3 to 1 | 56.0%, 1.300 to 1 | floorplan check |
| density per floorplan region | at most 55% | 51.1% worst (west `dsp` band) | floorplan check |
| record latency, uncontended | at most 8 `clk_core` cycles | 5 to 7, 8 after a time record, on all six channels | `make check-latency` |
| SRAM clock lead | at least 0.3 ns slow, 0.1 ns fast | 0.49 to 1.14 ns slow, 0.20 to 0.49 ns fast on the routed block | `make check-clock-tree` |
| clock-pin slew, port skew | 150 ps typical; 0.5 ns | 221.6 ps on 8 of 9,914 pins; 0.299 ns | `signoff` |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 95% (19 of 20) in control | `signoff` |
| coverage | 90% of lines and branches | 99.75% of lines, 99.73% of branches | `signoff` |
| routing | no overflow, no DRC | global overflow 0; detailed route clean after 17 passes; 0 router faults, opens and shorts | `signoff` |
| static IR drop | 3% per rail | 0.24% worst (59.0 mW on the workload run) | `signoff` |
| DRC, LVS | clean | 0 markers of 862 rules; LVS matches | `signoff` |
| antennas | clean | 88 nets over the ratio (worst 294.8, limit 200) | `signoff` |
| control outputs after each reset, four-state | never unknown | never unknown in 5,662 checks | `make check-xprop` |
| scan | eight chains, full scan | eight chains over 9,914 flops shift a pattern end to end in the final netlist | `make check-scan` |
| TopMetal2 spacing (TM2.bR) | 5 um beside a line over 5 um wide | no place under 5 um beside a wide line | `make check-tm2` |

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

- The timing ECO round has not ended clean on the full block. On route-12
  (run route-12e) it placed 176 diodes and 167 repair cells and rerouted
  584 nets, and its detailed route stalled at 223 to 280 faults, shorts of
  a few rerouted nets with the supply straps over the FIFO column; in run
  route-8e, on the old floorplan, its detailed route ran for over three
  hours without finishing. Such rounds are off by default.
- The route stage's own antenna round after the detailed route (off by
  default) inserted 491 diodes in run route-8, and its next router pass
  left 20,076 faults where the route had ended at 3; the cause was not read.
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
                     # route has yet ended clean on the full block)
    make signoff     # the layout, the signoff command and every own check,
                     # each run whatever the others gave (about two hours
                     # at 7 threads)
    make layout-image  # picture of the routed layout (build/btu/route.png)
    make image       # placement picture

`build/` is scratch space; every result is rebuilt from committed files. A
stage reruns when the content of its inputs changes.
