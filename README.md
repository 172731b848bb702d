# HASE-BTU

HASE-BTU is the bus-trace streaming unit of an industrial control SoC. It
observes the address and response handshakes of three AXI4 ports (CPU
cluster, DSP, motion accelerator), codes each traced handshake into a record
of one to three 32-bit words against a short address history and a
timestamp, buffers the records per channel in six trace FIFOs and packs them
into Ethernet frames that leave as a 32-bit AXI4-Stream to the SoC's Gigabit
MAC. It is one flat block, `btu`, in IHP SG13G2 with eight two-port 512x32
SRAMs, at 115 MHz.

<img src="runs/place-4.png" width="420" alt="placed btu">

The picture is the placed block of run place-4: capture and compression of
the three ports on the west (one colour per port), the FIFO column of three
facing SRAM pairs with their pin registers in the channels, the prefetch
strip, the frame-buffer pair with the packer between them, the frame output
on the east edge and the register block in the south-east.

## Status

The design is **not signed off**. The RTL, the testbench, the reference
model, the constraints and the flow through detailed placement exist at full
size. Clock-tree synthesis, routing, GDS, the whole `signoff` run and the
functional ECO revision `btu_eco` have not been built yet. Every open item is
listed in `signoff/pending`.

| target | specification | measured | source |
| --- | --- | --- | --- |
| packer throughput, workload run | at least 0.99 frame words per `clk_core` cycle | 0.9977 | bench `workload`, commit 6dcc7f2 |
| size | about 30,000 cells, `HIST_DEPTH` 2 to 8 | 35,616 cells after synthesis at `HIST_DEPTH` 2 (38,228 at 4) | run place-4, commit 0d1098a |
| `clk_core` 115 MHz, slow corner, setup | WNS 0 after routing | -0.294 ns at placement (ideal clocks) | run place-4 |
| `clk_mac` 125 MHz, setup | WNS 0 after routing | -0.174 ns at placement | run place-4 |
| `clk_reg` 50 MHz, setup | WNS 0 after routing | +9.916 ns at placement | run place-4 |
| hold, 50 ps, fast corner | no violation | -0.248 ns, not repaired before the clock tree | run place-4 |
| utilization at the floorplan | 56% | 56.0% (57% placed, macros in) | run place-4 |
| density per floorplan region | at most 55% | 52.2% worst (west dsp band) | floorplan check, run place-5 |
| record latency, uncontended | at most 8 `clk_core` cycles | at most 8 by design; RTL assertion holds in every bench run | bench, commit 6dcc7f2 |
| static IR drop | 3% per rail | not measured (estimate below 1 mV in doc/floorplan.rst) | open |
| DRC, LVS, antennas | clean | not built | open |
| scan | eight chains, full scan | eight chains stitched by location, 9,288 scan flops | run place-4 |

Two bench runs fail on design faults and stay in the bench as listed misses:
`records` (one busy channel alone moves about 0.51 words per cycle, where the
specification states one) and `resets` with seed 3 (two channels stop
tracing after a register reset while the FIFOs are backed up).

## Layout of the repository

| path | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; top `btu` |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `model/`, `tests/model/` | Python reference model of record coding, decoding and framing, with its tests |
| `tests/cases/` | directed cases written by the model's generator, and bad inputs for the project's own checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage |
| `scripts/` | the project's own checks (floorplan targets, port B reset structure) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface description, floorplan, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator 5, KLayout with its Python
module, Python 3.11 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT` with
OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.

## Commands

    make test        # the test command: model tests, signoff lock/design/bench,
                     # the flow through global placement with the early sign-off
                     # and the floorplan check, and the port B reset check
    make place       # synthesis, floorplan, power grid, placement (build/btu/)
    make image       # placement picture

`build/` is scratch space; every result is rebuilt from committed files. A
stage reruns when the content of its inputs changes.
