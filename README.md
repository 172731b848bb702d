# HASE-BTU

HASE-BTU is the bus-trace streaming unit of an industrial control SoC. It
observes the address and response handshakes of three AXI4 ports (CPU
cluster, DSP, motion accelerator), codes each traced handshake into a record
of one to three 32-bit words against a short address history and a
timestamp, buffers the records per channel in six trace FIFOs and packs them
into Ethernet frames that leave as a 32-bit AXI4-Stream to the SoC's Gigabit
MAC. It is one flat block, `btu`, in IHP SG13G2 with eight two-port 512x32
SRAMs, at 115 MHz.

<img src="runs/place-6.png" width="420" alt="placed btu">

The picture is the placed block of run place-6: capture and compression of
the three ports on the west (one colour per port), the FIFO column of three
facing SRAM pairs with their pin registers in the channels, the prefetch
strip and, north of the frame buffers, the `mot` prefetch buffers, the
frame-buffer pair with the packer between them, the frame output on the east
edge and the register block in the south-east.

## Status

The design is **not signed off**. The RTL, the testbench, the reference
model, the constraints and the flow through detailed placement exist at full
size, and every bench run passes. Clock-tree synthesis, routing, GDS, the
whole `signoff` run and the functional ECO revision `btu_eco` have not been
built yet. Every open item is listed in `signoff/pending`. The placement
figures come from run place-6 (commit 3019861 with the regions of fd9d6e2);
the bench, mutant and four-state figures from commit 69e9eea, whose only RTL
changes since place-6 are a reset on the packer's active buffer and three
lines rewritten for Icarus.

| target | specification | measured | source |
| --- | --- | --- | --- |
| packer throughput, workload run | at least 0.99 frame words per `clk_core` cycle | 0.9979 | bench `workload` |
| size | about 30,000 cells, `HIST_DEPTH` 2 to 8 | 36,483 cells after synthesis at `HIST_DEPTH` 2, the nearest setting | run place-6; runs/place-3.rst gives 2, 4 and 8 |
| `clk_core` 115 MHz, slow corner, setup | WNS 0 after routing | +0.046 ns at placement (ideal clocks) | run place-6 |
| `clk_mac` 125 MHz, setup | WNS 0 after routing | -0.188 ns at placement, SRAM read data | run place-6 |
| `clk_reg` 50 MHz, setup | WNS 0 after routing | +0.556 ns at placement | run place-6 |
| hold, 50 ps, fast corner | no violation | -0.244 ns, not repaired before the clock tree | run place-6 |
| utilization at the floorplan | 56% | 56.0% (57% placed, macros in) | run place-6 |
| density per floorplan region | at most 55% | 51.8% worst (west `dsp` band) | floorplan check, run place-6 |
| record latency, uncontended | at most 8 `clk_core` cycles | 5 to 7, 8 after a time record; the RTL assertion holds in every bench run | bench |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 95% (19 of 20) in control | `signoff run --only mutants` |
| static IR drop | 3% per rail | not measured (an estimate below 1 mV in doc/floorplan.rst) | open |
| DRC, LVS, antennas | clean | not built | open |
| control outputs after each reset, four-state | never unknown | never unknown in 5,662 checks | `make check-xprop` |
| scan | eight chains, full scan | eight chains stitched by location over every flop | run place-6 |

## Known gaps in verification

- The time record forced by a delta of 2^31 cycles or more, and timestamps
  across 2^32, are covered by the model's tests alone, not by the top-level
  bench (a 2^31-cycle gap is 18.7 s of simulated time) and not by a proof of
  the RTL.
- Mutant survivors that no short test reaches: a packer clock-gate enable term
  (power only), a timestamp bit that changes after 2^28 cycles, a record bit
  that is 0 anyway, a lost reset on a FIFO read flag that the reset
  synchronizer's release makes redundant, and a queue-slot load that is
  always followed by a fresh load.
- Gate-level simulation, equivalence, crossings and coverage have not run;
  the first three need the routed netlist, and coverage joins at RTL freeze.
- The scan shift simulation through every chain has not been written yet.
- The bench cannot see when a settings transfer begins, so "two writes
  before a transfer take effect together" is checked only as per-port order.

## Layout of the repository

| path | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; top `btu` |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `model/`, `tests/model/` | Python reference model of record coding, decoding and framing, with its tests |
| `tests/cases/`, `tests/xcheck/` | directed cases written by the model's generator, bad inputs for the project's own checks, and the four-state bench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage |
| `scripts/` | the project's own checks (floorplan targets, port B reset structure, four-state reset simulation) |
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
                     # bench and mutants, the flow through global placement with
                     # the early sign-off and the floorplan check, the port B
                     # reset check and the four-state reset simulation
                     # (about 6 minutes on 8 threads)
    make place       # synthesis, floorplan, power grid, placement (build/btu/)
    make image       # placement picture

`build/` is scratch space; every result is rebuilt from committed files. A
stage reruns when the content of its inputs changes.
