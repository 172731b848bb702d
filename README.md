# HASE-BTU

HASE-BTU is the bus-trace streaming unit of an industrial control SoC. It
observes the address and response handshakes of three AXI4 ports (CPU
cluster, DSP, motion accelerator), codes each traced handshake into a record
of one to three 32-bit words against a short address history and a
timestamp, buffers the records per channel in six trace FIFOs and packs them
into Ethernet frames that leave as a 32-bit AXI4-Stream to the SoC's Gigabit
MAC. It is one flat block, `btu`, in IHP SG13G2 with eight two-port 512x32
SRAMs, at 115 MHz.

<img src="runs/route-16.png" width="420" alt="routed btu, run route-16">

The picture is the routed layout of run route-16, Metal2 to TopMetal2: the
FIFO column of three facing SRAM pairs 630 um from the west edge, capture
and compression of the three ports west of it, the frame-buffer pair in the
north-east corner with the packer between them, the prefetch buffers below
it, the frame output on the east edge and the register block along the
south edge. Metal5 crosses the SRAMs. runs/place-6.png shows the placed
units of an earlier floorplan in colour.

## Status

The design is **not signed off**. The RTL is frozen (commit a8d725f,
`HIST_DEPTH` 2) apart from the changes that the specification lists under
"RTL freeze", each with the report that gave its reason, and the outline is
fixed at 2196.00 x 1689.66 um. The RTL, the testbench, the reference model,
the constraints and the flow exist at full size, and every bench run passes.

The figures below come from run route-16 (commit cb98bae): `make signoff`
from a clean clone at 8 threads, synthesis to GDS in 1 h 37 min, then
`signoff` whole and every own check; the floorplan check failed there on the
frame output's pin registers at the frame buffers' pins and passes with the
checker of commit c1f61f5 on the same placement. Every `signoff` figure
reads the slow corner at the kit's maximum RC (capacitance times 1.12) and
the fast corner at its minimum (times 0.88); the flow estimates and extracts
parasitics the same way. The commits after cb98bae change no input of the
layout: they add the ECO revision's patches, a bench check, the floorplan
check's place for the frame output's pin registers, documents and run
records.

Closed in route-16: setup and hold at every corner and in both modes (the
capture units' distance is counted instead of subtracted, and the flush
start leaves btu_config through a register), clock-pin slew and port skew
(the status snapshot sits with its clock gate in the register block), SRAM
read-data capacitance (the pin registers sit at their pins), DRC, IR drop,
power, the SRAM clock lead, crossings, equivalence, gate simulation,
mutants, coverage and scan. Open, each in signoff/pending with its figure:

- routing and LVS: the detailed route ended after 24 passes with 5 shorts
  on Metal5, each just inside a macro's pin edge, where the nets that cross
  the FIFO column meet the via stacks down to the pins (four over the `dsp`
  read FIFO, one over frame buffer 0). Route-14 had four at the same place,
  and two reroutes of its routed block did not clear them.
- 5 SRAM input pins over their slew limit (up to 0.663 ns against
  0.595 ns), whose hold gates and address logic stay behind when the pin
  registers move (design review, CR-1).
- 118 antenna nets after the detailed route (the diodes go in at global
  route, where 3 nets were left). The timing ECO round, which would repair
  them on the routed wires, stays off: its three attempts (runs route-12e,
  route-12x, route-14e) each ended with router faults or worse setup.
- The ECO lockstep check's seed 3 trips the base compressor's latency
  assertion (below).

The functional ECO revision `btu_eco` exists as patches to a copy of the
sources (eco/): the RTL (nine new flops on existing clock gates), the
specification and interface description, the model and the bench, which
passes on the patched copy with the idle close checked in six of its runs.
Its layout stage on the routed base, its sign-off, the hand-off views and
release 1.0 are not done.

| target | specification | measured | source |
| --- | --- | --- | --- |
| packer throughput, workload run | at least 0.99 frame words per `clk_core` cycle | 0.9979 | bench `workload` |
| size | about 30,000 cells, `HIST_DEPTH` 2 to 8 | 35,646 cells after synthesis at `HIST_DEPTH` 2, the smallest setting; 48,521 placed cells, fill aside (by class in the specification) | `signoff`; scripts/cell_classes.py |
| `clk_core` 115 MHz, `clk_mac` 125 MHz, `clk_reg` 50 MHz | WNS 0 after routing | +0.331 ns `clk_core` setup at the slow corner (+2.33 typical, +3.14 fast); every clock met in both modes | `signoff` |
| hold, 50 ps | no violation | +0.051 ns at the fast corner, +0.100 typical, +0.114 slow | `signoff` |
| utilization at the floorplan | 56%, 1.3 to 1 | 56.0%, 1.300 to 1 | floorplan check |
| density per floorplan region | at most 55% | 49.3% worst (west `mot` band) | floorplan |
| record latency, uncontended | at most 8 `clk_core` cycles | 5 to 7, 8 after a time record, on all six channels | `make check-latency` |
| time record at a distance of 2^31 | as specified | exact on all six channels, and timestamps across 2^32 and 2^48 | `make check-distance` |
| SRAM clock lead | at least 0.3 ns slow, 0.1 ns fast | 0.422 to 0.969 ns slow, 0.174 to 0.417 ns fast on the routed block | `make check-clock-tree` |
| clock-pin slew, port skew | 150 ps typical; 0.5 ns | 77.0 ps worst clock-pin slew; port skew 0.488 ns (`clk_core`, slow corner) | `signoff` |
| routing | no overflow, no DRC | global overflow 0; 5 shorts after the detailed route | `signoff` |
| static IR drop | 3% per rail | 0.23% worst (VDD; 61.4 mW on the workload run) | `signoff` |
| DRC, LVS | clean | 0 markers of 862 rules; LVS fails on the shorts | `signoff` |
| antennas | clean | 118 nets over the ratio | `signoff` |
| electrical | no pin over its slew or capacitance limit | 5 SRAM input pins over their slew limit | `signoff` |
| mutants, coverage | 85% of 30, 70% of 20 in control; 90% | 86.7% (26 of 30), 95% (19 of 20) in control; 99.75% of lines, 99.73% of branches | `signoff` |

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

- The timing ECO round has not improved the full block in three attempts:
  route-12e stalled at 223 to 280 router faults, route-12x ended with 17
  faults and -2.012 ns, and route-14e with 3 faults and -1.850 ns, each on
  nets that it rerouted longer than its estimates. Rounds are off by
  default.
- The lockstep check of the ECO revision against the base (make
  check-eco-lockstep, bit off, random traffic, flushes, register writes and
  resets) matches both revisions cycle for cycle on three seeds, but on
  seed 3 the base compressor's latency assertion fires, in both revisions,
  after a channel enable falls while a record is in flight; the cause is
  not analysed, and the check is listed in signoff/pending. It is not part
  of `make test`.
- The bench's flush windows end at the first read that finds FLUSH at 0, so
  in runs that do not poll (random flush writes in `regs`) a second frame
  closed for flush is caught by the count per write only.
- The bench cannot make the idle close meet a full or a flush close in one
  cycle through the ports; that precedence is checked by the model's tests
  only.
- The route stage's own antenna round after the detailed route (off by
  default) inserted 491 diodes in run route-8; its log shows that the repair
  moved 116 cells and placed the fill again, and that the router then began
  again from its pass 0 over the whole block (20,076 faults, against 37,939
  at the first route's pass 0). The run was stopped there, so whether such a
  round converges is not known.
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
| `tests/cases/`, `tests/xcheck/`, `tests/latency/`, `tests/distance/`, `tests/eco/` | directed cases written by the model's generator, bad inputs for the project's own checks, the four-state bench, the record-latency bench, the distance bench and the ECO lockstep bench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage, through routing and the timing ECO |
| `eco/` | the functional ECO revision `btu_eco` as patches to a copy of the sources |
| `mk/` | make targets of the project's own checks |
| `scripts/` | the project's own checks (floorplan targets, port B reset structure, four-state reset simulation, scan shift, clock tree, TopMetal2 spacing, record latency) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface description, floorplan, verification plan, design review |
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
                     # the record-latency and distance benches and the
                     # TopMetal2 check's bad case (about 10 minutes on 8
                     # threads)
    make gds         # synthesis to the streamed layout (build/btu/);
                     # ECO_ROUNDS=1 adds a timing ECO round after the
                     # detailed route (none by default: no round's detailed
                     # route has yet ended clean on the full block)
    make signoff     # the layout, the signoff command and every own check,
                     # each run whatever the others gave (about two hours
                     # at 7 threads)
    make check-distance  # time records at a distance of 2^31 cycles and
                     # timestamps across 2^32 and 2^48 (about 15 s);
                     # check-distance-bad runs the two one-cycle-off patches
    make eco-source  # the ECO revision's patched copy (build/btu_eco/source/)
    make eco-synth   # its synthesis (build/btu_eco/1_synth.v)
    make check-eco-lockstep  # base and ECO revision side by side, bit off
    make layout-image  # picture of the routed layout (build/btu/route.png)
    make image       # placement picture

`build/` is scratch space; every result is rebuilt from committed files. A
stage reruns when the content of its inputs changes.
