HASE-BTU integration
====================

`btu` is delivered to chip integration as a hard block with eight SRAMs, one
supply and three asynchronous clocks. It comes in two revisions, the base
revision `btu` and the functional ECO revision `btu_eco`, which share the
outline, the pins and the ports. This chapter gives what the top level needs
to place the block, connect it and time it. Both revisions are signed off
in release 1.1 (commit f3b6076, run route-28, described in the run record
"route-28: release 1.1, both revisions signed off"), and the figures below
come from that build. Release 1.1 has release 1.0's outline, pins, ports,
supply pins, constraints and RTL, so a top level built on release 1.0's
views reads release 1.1's views with no change; the timing models and
parasitics differ. The section "Open items" says what is still open.

Outline
-------

The block is a rectangle of 2196.00 x 1689.66 um (3,710,493 um2). Die and core
coincide, and the origin is the south-west corner. The abstract's size is the
same. The derivation of the outline is in the chapter "Floorplan, clocks and
power grid", section "Outline". The block is placed unrotated (R0), with the
snoop ports on the west edge, the frame stream on the east edge and the
register and test ports on the south edge. The north edge has no signal pin.

Pins
----

Signal pins are rectangles 0.72 um deep and 0.20 um wide at the edge, on
Metal3 on the west and east edges and on Metal2 on the south edge, at least
two routing tracks apart. Positions are pin centres in um from the
south-west corner, read from the routed DEF.

================================================ ========== ========= ===== =============================
ports                                            edge       layer     count position (um)
================================================ ========== ========= ===== =============================
`snp_cpu_*`                                      west       Metal3    117   y 181.44 to 380.52
`snp_dsp_*`                                      west       Metal3    117   y 745.08 to 944.16
`snp_mot_*`                                      west       Metal3    117   y 1308.72 to 1508.64
`clk_core`, `rst_core_n`                         west       Metal3    2     y 853.44 and 854.28
`fs_tdata`, `fs_tvalid`, `fs_tlast`, `fs_tready` east       Metal3    35    y 1345.68 to 1464.12
`clk_mac`, `rst_mac_n`                           east       Metal3    2     y 1354.92 and 1349.88
`reg_req`, `reg_we`, `reg_addr`, `reg_wdata`,    south      Metal2    75    x 1709.76 to 2018.88
`reg_ack`, `reg_rdata`
`clk_reg`, `rst_reg_n`                           south      Metal2    2     x 1712.64 and 1851.84
`scan_en`, `test_mode`                           south      Metal2    2     x 1440.96 and 1707.84
`scan_in[7:0]`                                   south      Metal2    8     x 1441.92 to 1448.64
`scan_out[7:0]`                                  south      Metal2    8     x 1641.60 to 1648.32
`VDD`, `VSS`                                     west, east TopMetal2 23    straps, below
================================================ ========== ========= ===== =============================

The meaning of each port is in the interface description (HASE-BTU
interface, section "Ports"). The ECO keeps every port, pin and the pin order
unchanged, which its sign-off checks as frozen.

Supplies and power grid
-----------------------

The block has one supply, `VDD` at 1.2 V (1.08 V at the slow corner and
1.32 V at the fast one), and ground `VSS`. The SRAMs' `VDD!`, `VDDARRAY!` and
`VSS!` are connected to them inside the block. The supply pins are the
TopMetal2 straps, which run the full width of the block from the west edge to
the east edge.

========= ========== ========== ========== ==================================
layer     nets       direction  width (um) centres (um)
========= ========== ========== ========== ==================================
TopMetal2 VSS        horizontal 4.0        y = 37.5 + 150 k, 12 straps
TopMetal2 VDD        horizontal 4.0        y = 112.5 + 150 k, 11 straps
TopMetal1 VSS        vertical   4.0        x = 37.5 + 150 k
TopMetal1 VDD        vertical   4.0        x = 112.5 + 150 k
Metal5    VDD, VSS   horizontal 2.0        40 um pitch for each net, over the
                                           SRAMs only
Metal1    VDD, VSS   rows       0.44       cell rails, 3.78 um rows
========= ========== ========== ========== ==================================

The top joins its grid to the ends of the TopMetal2 straps at the west and
east edges. The workload run takes 54.3 mW at the typical corner. With
every TopMetal2 strap fed ideally, the block's own static IR drop is 0.21% on
`VDD` and 0.16% on `VSS` (run route-28). The drops of the levels add, so the
top's grid down to the TopMetal2 pins must stay within the rest of the 3%
limit, 2.79% on `VDD` and 2.84% on `VSS`.

Keep-outs
---------

The block uses every layer from Metal1 to TopMetal2, and the abstract blocks
each of them over the whole outline. No top-level cell or wire may cross the
block, and signals reach it only at the pins above.

Along the north and south edges some shapes reach past the outline. The
outermost Metal1 rails are centred on the edge and reach 0.22 um past it, and
the via stacks from them up to the TopMetal1 straps reach 0.31 um past it on
Metal5 and 0.63 um on TopMetal1. The abstract's obstructions therefore extend
0.63 um beyond both edges on every layer. Top-level cells and wires must stay
outside that band and keep their layer's spacing from it, 1.64 um more on
TopMetal1. The Metal1 rails and the TopMetal2 straps end exactly at the west
and east edges.

A top-level TopMetal2 line wider than 5 um that runs beside one of the block's
straps for more than 50 um must keep 5 um from it (the kit's TM2.bR). The
block's own straps are 4 um wide and 71 um apart, so the rule does not arise
inside the block.

Clocks
------

The three clocks are mutually asynchronous and need no phase relation at the
top. Each clock port feeds its own tree inside the block. The insertion delay
is the earliest and latest arrival of the rising edge at a register or SRAM
clock pin of the block, measured from the port with no driver, as the timing
models are written: OpenSTA on the routed netlist of run route-28 with the
views' parasitics, one corner a session (scripts/clock_insertion.tcl). The
earliest sinks of `clk_core` and `clk_mac` are SRAM clock pins, which are fed
ahead of the registers (chapter "Floorplan, clocks and power grid", section
"Clock trees").

========= ===== ========== =========== =========== ============== ==============
clock     edge  func (ns)  shift (ns)  setup       insertion,     insertion,
                                       uncert.     slow (ns)      fast (ns)
========= ===== ========== =========== =========== ============== ==============
clk_core  west  8.695      20.0        0.261       1.62 to 3.92   0.64 to 1.59
clk_mac   east  8.0        20.0        0.240       0.14 to 1.65   0.07 to 0.71
clk_reg   south 20.0       20.0        0.600       1.23 to 1.50   0.52 to 0.63
========= ===== ========== =========== =========== ============== ==============

Hold uncertainty is 0.050 ns on every clock, and in `shift` the setup
uncertainty is 0.600 ns on all three. Timing derates of 0.95 early and 1.05
late apply to cell and net delays in both modes.

Port budgets
~~~~~~~~~~~~

Each budget is the delay outside the block, counted from the mean arrival of
the port's clock at the block's registers. The block assumes a
`sg13g2_buf_4` driving every input and a load of 10 fF on every output.

============================================= ======== =========== ===========
ports                                         clock    input (ns)  output (ns)
============================================= ======== =========== ===========
`snp_*`                                       clk_core 0 to 4.3
`fs_tready`                                   clk_mac  0 to 3.2
`fs_tdata`, `fs_tvalid`, `fs_tlast`           clk_mac              0 to 3.2
`reg_req`, `reg_we`, `reg_addr`, `reg_wdata`  clk_reg  0 to 8.0
`reg_ack`, `reg_rdata`                        clk_reg              0 to 8.0
`scan_in[i]`, `scan_out[i]`                   chain i  0 to 40%    0 to 40%
============================================= ======== =========== ===========

The scan budgets are 40% of the period of the chain's clock, 8 ns each way in
`shift`. Every input is registered at the edge and every output comes from a
register, except `fs_tready`, which loads the stream output register in the
same cycle as AXI4-Stream requires. The crossings between the clocks are
inside the block, and no path between two clock ports needs a constraint at
the top.

Resets
------

Each reset is active low, asserted asynchronously and released through a
two-flop synchronizer in its own domain. Each may be asserted alone, and the
effect of each on the other domains is given in the specification
(HASE-BTU specification, section "Resets"). Every clock must run during a
reset, and a reset must stay low for at least its minimum length. The path
from each reset port is bounded by one period of its own clock, with no hold
check.

=========== ===== ========= ============================= =================
reset       edge  domain    minimum length                bound from the
                                                          port (ns)
=========== ===== ========= ============================= =================
rst_core_n  west  clk_core  16 clk_core cycles (139 ns)   8.695
rst_mac_n   east  clk_mac   16 clk_mac cycles (128 ns)    8.0
rst_reg_n   south clk_reg   8 clk_reg cycles (160 ns)     20.0
=========== ===== ========= ============================= =================

The block reset is `rst_core_n` and `rst_reg_n` low together, as at
power-on with the SoC's bus reset. It alone clears the outstanding-transaction
counts behind the quiet flag, through its own synchronizer on `clk_core`, so
assert both together only while the snooped AXI ports are idle: no
transaction outstanding, and no handshake until 3 `clk_core` cycles after
the first of the two is released. A core reset or a register reset alone may
come at any time.

While `test_mode` is 1 each reset goes straight from its port to the flops,
so the reset ports must be held high during scan shift.

Scan chains
-----------

Every flop is a scan flop, and the eight chains never mix clocks. Chain i runs
from `scan_in[i]` to `scan_out[i]`. For shift, `test_mode` and `scan_en` are
held at 1 and all three clocks run at 20 ns. In functional use both are held
at 0. The SRAMs are not scanned. The lengths below are those that the scan
shift simulation traced through the final netlist of run route-28, 9,831
flops in all.

===== ======== =====================
chain clock    flops
===== ======== =====================
0     clk_core 1,386
1     clk_core 1,386
2     clk_core 1,387
3     clk_core 1,386
4     clk_core 1,386
5     clk_core 1,387
6     clk_mac  219
7     clk_reg  1,294
===== ======== =====================

The ECO revision adds nine flops, which join the existing chains: in run
route-28 chain 5 has 1,394 flops and chain 7 has 1,296, and the
others are as above, 9,840 flops in all (`make check-scan-eco` on its final
netlist).

Revisions
---------

The ECO revision adds one rule for closing a frame, behind the enable bit
`CONTROL.IDLE_CLOSE` (register 0x00, bit 2, reset value 0). With the bit set,
an open frame that holds at least 64 payload words closes with close reason 3
(idle) once no trace FIFO or prefetch buffer has held a word for 32
`clk_core` cycles. The rule and its timing at the ports are given in the
specification of the ECO revision (HASE-BTU specification, section "Packer
and frames", and HASE-BTU interface, section "Behaviour"), which
`make eco-source` writes by applying the patches in eco/ to a copy of the
sources.

With `CONTROL.IDLE_CLOSE` at 0 the ECO revision behaves as the base revision.
The ECO lockstep check (`make check-eco-lockstep`), which runs both
revisions side by side with the bit off, finds them equal cycle for cycle. The base revision stores nothing in the bit
and reads it as 0, so software can tell the revisions apart by writing 1 and
reading it back. `STATUS.VERSION` is 1 in both.

Because the outline, pins, ports and supply pins are the same, the top
chooses a revision by the set of views that it reads, build/views/btu or
build/views/btu_eco, with no other change. The ECO revision is to be chosen
only once the analyzer team has approved short frames, which change the
analyzer's buffer accounting.

Views
-----

`make views` writes the hand-off views of both revisions from their routed
builds, build/btu for `btu` and build/btu_eco for `btu_eco`, into
build/views/btu and build/views/btu_eco under the same file names.
`make views-btu` and `make views-btu_eco` write one revision. The target never
runs the layout flow, so it follows `make gds` for `btu` and
`make eco-layout` for `btu_eco`. It fails for a revision whose routed database, netlist,
GDS or SPEF is missing, empty or older than the routed database, and it fails
if any view below is missing or empty afterwards. Old views of that revision
are removed first.

============ =============================== ========================= ==========================================
view         files                           corner or mode            written from
============ =============================== ========================= ==========================================
layout       btu.gds                                                   the streamed layout, copied
abstract     btu.lef                                                   the routed database (write_abstract_lef),
                                                                       every used layer blocked
timing model btu_slow.lib, btu_typ.lib,      slow 1.08 V 125 C,        the routed database and the SPEF of the
             btu_fast.lib                    typical 1.20 V 25 C,      corner, `func` mode
                                             fast 1.32 V -40 C
netlist      btu.v                                                     the final Verilog, copied
parasitics   btu_slow.spef, btu_typ.spef,    slow, typical, fast       the extraction of the final stage
             btu_fast.spef
constraints  btu_func.sdc, btu_shift.sdc     func, shift               the routed block with the slow and fast
                                                                       corners loaded (write_sdc)
============ =============================== ========================= ==========================================

Each timing model is written in an OpenROAD session of its own, with only its
corner's libraries and parasitics loaded. With two corners in one session the
fast model takes the slow corner's clock-to-output, which would hide hold
misses at the top. The models are written without the constraints' input
drivers, because the model generator counts the clock port's driving cell into
every arc. At the slow corner that driver adds about 0.3 ns to the insertion
delay of `clk_core`. The models are written in the `func` mode, where
`scan_en` and `test_mode` are held at 0.

The parasitics are those that sign-off reads. The typical file is the OpenRCX
extraction of the routed block, and the slow and fast files are the same
extraction with its capacitance unit set to 1.12 and 0.88 pF (`*C_UNIT`),
which scales every capacitance. Resistance is not scaled. A tool that reads
them must honour a capacitance unit other than 1 pF.

The constraints are the sign-off constraints of each mode, with every clock
propagated and every port budget's reference register resolved on the routed
block, so the files need no project script to be read. They include the input
drivers and output loads. The netlist contains every placed instance, fill
cells included, and no supply connection.

`make check-views` checks that each timing model of both revisions gives the
operating conditions of its corner and that every clock-to-output table falls
from the slow to the typical model and from the typical to the fast one.
`make check-views-bad` runs the check on a fast model that carries the slow
corner's operating conditions and, in part, its clock-to-output, and the check
must fail on both.

The views of both revisions were written from the build of run route-28
by its `make views`, and `make check-views` passed on them, with
clock-to-output at least 0.671 ns lower at the typical corner than at the
slow one and 0.367 ns lower again at the fast corner, in both revisions.
The bad case is part of `make test` and is not run by
`make signoff`.

Open items
----------

Both revisions are signed off on the layouts of run route-28, one
uninterrupted `make signoff` of commit f3b6076 from an empty build folder
(SIGNOFF PASS for `btu` and for `btu_eco`), and signoff/pending is empty.
`btu`'s setup slack is +0.268 ns and `btu_eco`'s +0.169 ns at the slow
corner, and hold +0.059 ns at the fast corner in both. Four SRAM clock
pins (both of `u_fifo_mot_rd`, port A of each frame buffer) lead their
registers by 0.289 to 0.291 ns at the fast corner, within
the 0.1 ns limit but below the flow's aim of 0.45 ns, so their inputs keep
hold buffers.

The timing models hold the `func` mode only. Scan shift timing at the top is
read from the netlist, the parasitics and btu_shift.sdc.
