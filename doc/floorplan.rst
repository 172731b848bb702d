Floorplan, clocks and power grid
================================

The block is a rectangle of 2196.00 x 1689.66 um. The six trace FIFO SRAMs
form a column of three facing pairs 630 um from the west edge, flush with the
north and south edges. The two frame-buffer SRAMs form a facing pair in the
north-east corner, flush with the north edge and level with the `mot` pair.
Capture and compression fill the west strip, each AXI port beside its own
pair of FIFOs. The prefetch buffers lie east of the column, south of the
frame buffers, the packer between the frame buffers, the frame output east
of them and the register block along the south edge. The figures in this
chapter come from run place-6, on the netlist synthesised with `HIST_DEPTH`
2, and are derived again whenever the netlist changes size, except where a
later run is named.

Outline
-------

The core is sized from the cell area measured after scan replacement, at 56%
utilization and an aspect ratio of 1.3 to 1. Die and core coincide.

=========================================== ================
item                                        value
=========================================== ================
standard-cell area, scan flops and ties in  872,070 um2
SRAM area (8 x 685.49 x 219.77 um)          1,205,201 um2
core area at 56%                            3,709,412 um2
width, rounded up to the 0.48 um site       2196.00 um
height, rounded up to the 3.78 um row       1689.66 um
core area as built                          3,710,493 um2
utilization as built                        56.0%
aspect ratio as built                       1.300 to 1
utilization after placement repair          57%
=========================================== ================

The width is the square root of 1.3 times the core area, and the height is
the core area over the width. Repair after placement, mostly buffering of
long nets, brings the standard-cell area to 915,898 um2. The plan assumed
600,000 um2 of cells and 2,050 x 1,575 um. The RTL maps to 9,914 flops
instead of about 6,000, so the measured area and the core are larger.

Synthesis of the hierarchy gives the size of each unit before scan
replacement, 31,613 standard cells and 712,200 um2 in all. Each unit's figures
include its clock gates and synchronizers. Flat mapping, which the flow uses,
gives 36,483 cells with the eight SRAMs, of which 9,914 are flops and 125 are
clock gates, and 719,300 um2 of standard cells. The two passes map the same
logic differently. The flat pass breaks most multiplexers into NAND gates and
inverters, so it counts about 4,900 more cells for 1% more area. The table
gives the hierarchy pass, which keeps the units apart, while the flow places
the flat netlist.

================== ========= ======= ============
unit               instances cells   area (um2)
================== ========= ======= ============
capture            3         11,834  270,500
compressor         6         8,895   141,000
trace FIFO logic   6         2,052   50,800
prefetch           6         3,354   96,000
packer             1         1,596   26,800
frame output       1         664     15,000
registers          1         2,322   74,000
core settings      1         717     33,600
timestamp          1         161     3,700
reset release      3         18      700
total                        31,613  712,200
================== ========= ======= ============

Every flop becomes a scan flop (`sg13g2_sdfrbpq_1`, 63.5 um2 against
49.0 um2). A flop without a reset still uses a flop with a reset pin, tied
inactive. Synthesis leaves one tie cell of each value, and the floorplan
splits their loads into groups of eight, the fanout limit of the library,
taken in name order so that the bits of one register or macro bus share a tie
cell. This gives 1,288 tie cells (1,097 tie-high and 191 tie-low).

Macros
------

All signal pins of `RM_IHPSG13_2P_512x32_c2_bm_bist` lie on Metal2 along the
south edge of the unrotated macro. A macro placed R0 therefore faces south and
one placed MX faces north. The flow reads the pin edge from the LEF and sets
the orientation from it. DEF writes R0 as N and MX as FS.

From the south, each AXI port has its read FIFO (MX, pins north) and its write
FIFO (R0, pins south) around one horizontal channel. The write FIFO of one
port lies back to back with the read FIFO of the next, 2.0 um apart. Metal2
and Metal4 shapes run to the macro edge and need 0.21 um, but the n-wells of
the two macros also reach it, and the kit's NW.b1 keeps n-wells of different
nets 1.8 um apart: at 0.24 um the sign-off DRC of run route-1 marked 264
points along both gaps. The channel height is what the core height leaves:

    (1689.66 - 6 x 219.77 - 2 x 2.0) / 3 = 122.35 um

The channel holds the FIFO pin registers of both macros along their 685 um of
pins. After global placement every flop that takes a macro output on its D pin
or drives a macro input from its Q pin is moved to its pin, just outside the
halo, together with the gates of its hold loop (the paths from its output back
to its input, one or two gates deep), and the scan chains are stitched
afterwards. The fenced placement had pulled these flops along the channel
towards their far loads, up to 295 um from the pin, and the read-data pins
then carried 64 to 92 fF against their limit of 64 fF (runs route-12 and
route-13). With the one-gate loops alone, the two-gate loops stayed up to 225
um from the pin and five macro inputs broke their slew limit (run route-16); a
flop that drives a macro input also takes the two-drive flop of the same
function. A flop on the same pin of both frame buffers ends at frame buffer
1's face (design review, CR-1 and CR-2). A flop at one of the macro's end pins
stays 20 um inside the macro's span with its hold loop: at the pin itself, the
legalizer pushed the `mot` read FIFO's `read_data[0]` flop 4.5 um west of the
column, out of its channel (run route-17e).

The frame buffers stand 70 um from the east edge. Frame buffer 1 (R0) lies
flush with the north edge and frame buffer 0 (MX) below it, with a channel of
130 um between them whose centre, 1404.9 um from the south edge, is within
4 um of the centre of the `mot` channel. No signal layer crosses an SRAM
vertically (see Routing layers), so against the north edge the pair stands
in the way of no north-south route of the east half. The nets from the
south that reach the packer's channel still pass round frame buffer 0: in
the global placement of run route-11, 264 of them by the strip west of the
pair, where they take about 59% of its vertical tracks, and 42 by the
70 um gap east of it. In the middle of the east half, level with the `dsp`
channel as first planned, it closed the east half's north-south routes over
570 um of its height, and the global router took them round its ends (run
route-10g).

================== ========== ========== ======== ============
macro              x (um)     y (um)     orient   pins face
================== ========== ========== ======== ============
u_fifo_cpu_rd      630.24     0.00       MX       north
u_fifo_cpu_wr      630.24     342.115    R0       south
u_fifo_dsp_rd      630.24     563.885    MX       north
u_fifo_dsp_wr      630.24     906.005    R0       south
u_fifo_mot_rd      630.24     1127.775   MX       north
u_fifo_mot_wr      630.24     1469.89    R0       south
u_frame_buffer_0   1440.48    1120.12    MX       north
u_frame_buffer_1   1440.48    1469.89    R0       south
================== ========== ========== ======== ============

The column is set at 630 um and snapped to the site grid, which gives
630.24 um. Its position divides the width between the west strip and the
east half, which begins at the column's east edge, 1315.73 um. The three
west regions hold 533,300 um2 of cells, three fifths of the standard-cell
area, because the filter settings and their comparators sit with the
capture units. The densest band, `west_dsp` with 182,700 um2 over a height
of 563 um, stays within 55% only if the column is at least about 595 um
from the west edge. At 630 um the bands stand at 49.5% to 51.1%.

The six seven-word prefetch buffers, about 121,800 um2, share one region
of 474 x 536 um against the column's east edge, below frame buffer 0, which
gives 49.0% at the floorplan. The strip between the column and the frame
buffers, 124.75 um wide, stays free of units: the packer's inputs from the
prefetch buffers enter the channel through it. From detailed placement on,
a placement blockage covers the strip's first 40 um above the prefetch
region (flow/place.tcl): prefetch cells pile against the column at the
region's north-west corner at global placement (up to 190% of a 20 um
square), and
without it the legalizer moved 18 of them up to 17 um north into the
strip, a pop-pointer register among them (run route-29, floorplan check
"unit places"). Each prefetch buffer's pending-word count, its registers
with the gates that feed only them, is laid after global placement in a
block 48 um wide at the median of its outside pins, inside the region,
each cell followed by free sites so that its rows are half full and the
region's cells that it covers are legalized into them (in route-29 the
cells abutted, with one or two rows to spare). A flatter region of
810 x 308 um under the whole width of frame buffer 0 gave -0.640 ns at
global route where this one gave -0.313 ns (runs route-11w and route-11).
The frame output takes the 70 um east of the frame buffers. The register
block, about 102,700 um2 with the settings copies that follow it, has a
region 302 um high along the south edge from the frame buffers' west edge
to the east edge (45.0%), above its ports.

Every macro has rows removed for 4 um beyond its ends and 8 um beyond its long
edges, so no cell sits against a pin face or the macro's outline.

Regions
-------

Each unit is held in a fenced region. Synthesis keeps the names of the
registers only, so the floorplan assigns every other cell to the region that
most of its neighbours belong to, one level of logic at a time, counting nets
of at most 16 pins. A macro pin counts for the region on that macro's pin
face. The core settings have no region of their own: each shadow register
follows the logic that it feeds; most end up beside their capture unit, and
those of `mot` between the register block and its band, in the `dsp`
channel (run route-3). Holding them in their port's band by name was
tried once, together with a tighter slew limit that by itself lengthened
the global route (runs route-4 and route-5), and dropped with it; its own
effect was not measured. The reset synchronizers and the cells whose neighbours split
evenly stay free, 101 cells in all. They are placed in the part of the east
half that no region covers.

The status snapshot (`u_config.status_frame_count`, `status_drop_count`) and
its clock gate are held in the register block's region, beside the
registers that read them. Following their data, the frame count's copy sat
in the packer's channel and the drop counts' copies in the three west bands,
so the one gated clock spread over the whole block. Its tree buffers for the
packer's channel were pushed below frame buffer 0, 240 um from their sinks,
and those sinks had 199 to 222 ps of clock-pin slew at the typical corner
(runs route-12 and route-13). The data now crosses the block instead, on
paths of one `clk_core` cycle.

The packer's own logic stays in its channel by a rule from the data flow.
By the vote alone, a gate that joins a packer signal with a broadcast from
the register block (five loads in the south against two packer pins) went
to the south: release 1.0's worst path (`u_packer.marked` to
`u_packer.buffer_length_1`) left the channel for that one gate, 1 mm down
and back up through four repeaters round frame buffer 0 (run route-21's
global route). The cells on paths from packer cells to packer cells form a
cone: those that feed packer cells only, directly or through other such
cells, and that a packer cell reaches through such cells (518 cells).
Starting from the whole cone, a cell leaves it while leaving adds no net
across the packer region's edge, until no cell does; the 314 cells left
join the packer's region, which goes from 35.3% to 39.4% at the floorplan,
and the nets with pins both in the packer's region and outside it go from
550 to 516 (155 of them to the prefetch region, against 187).

Two earlier forms of the rule were tried. The first took a cell in only
once all its loads were the packer's, a level of logic per pass (179
cells, run route-22). Where a packer signal meets the prefetch buffers'
flush term and fans out again to the 60 flush marks, each cell of the cone
waited for the next, and 13 next-state cells of `u_packer.marked[*]`
stayed with the prefetch region, 250 um south of their flops behind frame
buffer 0: `u_packer.marked[40]` read +0.80 ns at global route and
-0.450 ns at sign-off. The second took the whole cone (run route-26,
stopped at its first global route): the last stages of the prefetch
buffers' read multiplexers, whose selects come from the packer, joined it
with their data inputs from the south, the nets to the prefetch region
went to 339, the way between the FIFO column and frame buffer 0 filled,
and the prefetch buffers' pending-word counts routed round the FIFO
column's west side, -13.7 ns at the first global route. Every cell whose
output feeds packer cells only, without the condition that the packer
reaches it, would be 1,837 cells and would fill the channel to 68%.

A region has a single box. The global placer stops when one region has two
boxes (GPL-0301, with the whole core counted as fixed area).

Cells that repair adds later join the region in which they are placed, or the
nearest region when they land over a macro. Global placement is not timing
driven, because its buffering pass stops with RSZ-2008 once the block has
fenced regions. Timing is repaired after placement at the slow corner, with
the fast corner loaded and data slews held to 1.5 ns.

============== ====================================== =========== ========= ======
region         units                                  rows (um2)  floorplan placed
============== ====================================== =========== ========= ======
west_cpu       capture and compressors of `cpu`       352,762     49.5%     52.3%
west_dsp       the same for `dsp`, and the timestamp  353,391     51.1%     54.2%
west_mot       the same for `mot`                     352,762     50.2%     53.0%
channel_cpu    trace FIFOs of `cpu` (pin registers)   69,961      31.3%     35.0%
channel_dsp    trace FIFOs of `dsp`                   69,961      31.4%     41.7%
channel_mot    trace FIFOs of `mot`                   69,961      31.1%     34.4%
prefetch       prefetch buffers of all three ports    249,100     49.0%     52.9%
packer         packer, frame-buffer ties              75,143      38.9%     44.7%
frame_output   frame output                           37,921      48.5%     51.8%
registers      register block                         228,167     45.0%     49.0%
============== ====================================== =========== ========= ======

The figures are those of run route-11.
Density is the cell area over the row area inside the region, measured by
`make check-floorplan` at the floorplan and again on the placed design after
repair. It must not exceed 55% in any region at the floorplan, and the placed
figure is reported only. The west bands meet at the middle of each
back-to-back gap, so each port's band is level with its own channel. The
timestamp sits in the middle band because it feeds all three capture units.

Pins
----

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
south edge, at least two tracks apart. No south pin lies within 3 um of the
centre of a TopMetal1 strap: the grid's via stack from the Metal1 rail at
the die edge up to the strap covers Metal2 there, and in run route-8a it
shorted `reg_wdata[0]` and `reg_wdata[7]` to VSS and set one M2.b and two
M2.a markers beside the pins. A floorplan with the exclusion has none of
its 95 south pins within 3 um of a strap centre, where route-8a had six.

========================================= ====== ==========================================
ports                                     edge   place
========================================= ====== ==========================================
`snp_P_*` of port P                       west   within 100 um of the centre of P's channel
`clk_core`, `rst_core_n`                  west   level with the `dsp` channel
`fs_*`, `clk_mac`, `rst_mac_n`            east   level with the frame-buffer channel
`reg_*`, `clk_reg`, `rst_reg_n`           south  below the register block
`test_mode`, `scan_en`, `scan_in`,        south  below the register block
`scan_out`
========================================= ====== ==========================================

Routing layers
--------------

Signals route on Metal2 to Metal5, and Metal1 is used inside cells only.
Routing tracks on Metal1 to Metal5 lie at 0.48 um in x, the site width, and
0.42 um in y, a ninth of the row height, so that they meet the cell pins.
Metal5 is the only signal layer over the SRAMs. The global router takes
every track over an instance of a block master out of its grid, on every
layer, whatever the abstract leaves free, so in run route-1 every signal that
crossed the FIFO column or the frame buffers passed through a channel. For
the length of each global route the flow therefore declares the SRAM master a
core master (flow/route_over_macros.tcl): its obstructions still close
Metal1 to Metal4, and Metal5 over the macros opens (run route-2: overflow 0
where it had been 1,685, setup at global route -0.65 ns where it had been
-3.28 ns). Metal2 to Metal4 stay closed over the macros: the obstructions
leave the global router 1,232 of its 3.12 million track resources there,
on which it gave repair nets in the channels guides straight across the
column on Metal4, and the detailed router then met the macros' supply pins
(run route-13), so those layers are also closed over each macro by a region
adjustment (`close_layers_over_macros`). Global routing
derates Metal2 by 0.2 and Metal3 by 0.1 and Metal4 and Metal5 not at all:
with 0.45, 0.35 and 0.1 the route was 9% longer, and 0.65, 0.5 and 0.15 left
an overflow (run route-2). On the floorplan of run route-11, 0.45, 0.35 and
0.1 gave no overflow but 6.7% more wire and setup -5.57 ns at the first
global route, against -2.47 ns (run route-11a).

Because no signal layer runs vertically over the SRAMs, a net whose pins
lie on both sides of an SRAM row passes the row at a macro's end. With the
frame buffers level with the `dsp` channel, the global router's first pass
put 9,753 vertical overflows on gcells over the macros, and its congestion
iterations cleared them by detours (run route-10g: 308 nets over twice their
pin span and over 300 um, 335 mm of extra wire, most of them register-block
settings). The strip between the column and the frame buffers was then the
only vertical passage west of the frame buffers, and the packer's paths from
the prefetch buffers ran through it; where they detoured, setup at global
route fell from -0.91 ns without the iterations to -5.03 ns with them, and
the repair rounds ended at -5.63 ns (run route-10). With the frame buffers
against the north edge the east half has no wall below them. The same
netlist then routed in 5.42 m instead of 5.91 m, and the repair rounds ended
at -0.313 ns and +0.008 ns hold (run route-11).

Parasitic estimates
~~~~~~~~~~~~~~~~~~~

Until the block is extracted, the flow estimates its wires from placement
and from the global routes with a resistance and a capacitance per layer of
its own, flow/layer_rc.tcl. scripts/fit_layer_rc.py fits them to the
routed layout of run route-8a and its OpenRCX extraction, over the 15,781
signal nets with 20 um of wire or more, and writes that file. The values
that the kit's flow platform gives were fitted to other designs: Metal5
0.086 fF/um, where this block's extraction has 0.199 fF/um, and this block
routes a sixth of its signal wire on Metal5, over the SRAMs (Metal2 to
Metal4: 0.169, 0.183 and 0.166 fF/um there, against 0.155, 0.190 and
0.189 fitted). In run route-8a the worst setup path ran through a
`sg13g2_nor2_1` whose single load lay beyond the lower frame buffer; its
route went 1.5 mm round the macro, most of it on Metal5. The kit's values
put that net at 182 fF; extracted, it had 313 fF and 4.49 ns of slew at the
slow corner. Resistance per layer is fitted after the vias, at the
technology LEF's 20 ohm a cut; a wire estimated from placement has no vias,
so its resistance per um is fitted with them. For 80% of the nets the
extracted capacitance lies within 0.87 to 1.25 times the fit.

Sign-off times the slow corner at the kit's maximum RC and the fast corner
at its minimum: its SPEF for the slow corner gives capacitance in units of
1.12 pF and for the fast corner 0.88 pF, on the same extracted values. The
routed block of run route-12 read -0.693 ns of setup in the flow, at
nominal capacitance, and -1.300 ns in sign-off; the flow's own timing
session reading sign-off's slow SPEF gave -1.300 ns too. The fitted
capacitances are therefore written per corner with the same factors, and
every stage that reads an extracted SPEF reads a copy per corner with that
unit (`read_corner_spef` in flow/load.tcl).

Repair margins
~~~~~~~~~~~~~~

Timing repair works to margins over the estimate of the stage that it runs
in: setup to 0.4 ns after placement (`place_setup_margin`) and after the
tree and at global route (`setup_margin`), and hold to 0.1 ns at the tree and
at global route (`hold_margin`). They were first set from the correlation of
run route-12, before the flow read parasitics per corner. They are derived
again here from the difference, endpoint by endpoint, between each stage's
estimate and the extracted block that `signoff` reads (scripts/margin_fit.py
on the endpoint slacks that every stage writes, reports/STAGE_endpoints.txt;
the flow's final timing of run route-27 equals `signoff`'s slow-corner setup
of +0.268 ns and fast-corner hold of +0.059 ns). The stages time setup at the
slow corner and hold at the fast corner only, so the derivation has one
corner per check; in runs route-21 and route-27 `signoff` read hold at the
typical and slow corners 0.036 ns or more above the fast corner's. A positive difference is the estimate's optimism, which a margin
must cover:

========= ================ ====== ======= ======= ========
run       estimate         check  median  p99     largest
========= ================ ====== ======= ======= ========
route-21  global route     setup  -0.222  +0.346  +0.708
route-22  global route     setup  -0.237  +0.166  +1.252
route-27  global route     setup  -0.249  +0.066  +0.635
route-21  global route     hold   +0.003  +0.062  +0.156
route-22  global route     hold   +0.003  +0.078  +0.199
route-27  global route     hold   +0.003  +0.069  +0.270
route-22  tree             setup  -0.263  +0.403  +1.712
route-27  tree             setup  -0.168  +0.306  +0.849
route-22  placement        setup  -0.131  +0.616  +1.733
route-27  placement        setup  -0.151  +0.572  +0.779
========= ================ ====== ======= ======= ========

Run route-28, the build of release 1.1, gave route-27's figures at every
stage, check and percentile above, with the same endpoint counts, and its
final timing equals `signoff`'s figures again (runs/route-28.rst).

- Hold, 0.1 ns at the tree and at global route: the estimate's optimism at
  global route is 0.062 to 0.078 ns at the 99th percentile in all three
  runs, so 0.1 ns covers 99% of the endpoints with 0.02 ns to spare. In
  run route-12, where the flow repaired hold to 0.03 ns, sign-off read 17
  to 24 endpoints 0.05 to 0.12 ns short. Unchanged.
- Setup at global route, 0.4 ns: the 99th percentile fell from 0.346 ns
  (release 1.0) to 0.066 ns (route-27), because the packer's logic no
  longer crosses frame buffer 0; the largest, 0.635 ns in route-27, is on an
  endpoint with slack to spare. A smaller margin would let repair stop
  earlier, but the last global route is also where the flow decides to spend
  a detailed route, and route-22's packer endpoints (1.252 ns of optimism)
  show what one misplaced cone does. Unchanged until more runs of the
  present floorplan show the lower figure.
- Setup after placement and after the tree, 0.4 ns: the 99th percentile is
  0.57 to 0.62 ns after placement and 0.31 to 0.40 ns after the tree. The
  placement margin does not cover the tree's latencies, which it cannot
  know; the tree stage repairs again to its own 0.4 ns, which covers 99% of
  the endpoints there. Unchanged.

Repeaters
~~~~~~~~~

Electrical repair (`repair_design`) buffers long and heavily loaded nets
for slew and capacitance, not for timing; setup repair sizes up the
repeaters on critical paths afterwards. Release 1.0 let it take the
library's largest buffer, and route-21's placement held 626 `sg13g2_buf_16`
repeaters (45.4 um2 each). scripts/repeater_choice.py takes the slow-corner
library and the flow's signal wire model (1.470 ohm/um with the vias,
0.2025 fF/um) and finds, for each buffer size, the spacing of a repeated
wire with the least delay per millimetre, each stage being the buffer's
table delay into the wire and the next input plus the wire's Elmore delay,
at the slew that the stage before gives:

============== ========== ======== ======== ======== ========
cell           spacing um ns/mm    slew ns  pJ/mm    um2/mm
============== ========== ======== ======== ======== ========
sg13g2_buf_2   1075       0.879    0.743    0.127    8.4
sg13g2_buf_4   900        0.657    0.394    0.137    16.1
sg13g2_buf_8   675        0.502    0.208    0.169    34.9
sg13g2_buf_16  675        0.449    0.201    0.217    67.2
============== ========== ======== ======== ======== ========

`sg13g2_buf_8` comes within 12% of `sg13g2_buf_16`'s delay per millimetre
with half its area and 22% less energy per millimetre; `sg13g2_buf_4` is
46% slower. Electrical repair therefore runs with `sg13g2_buf_16` and the
delay cells set aside (`repeater_dont_use`); setup repair may still use
them. With only `sg13g2_buf_16` set aside, the repair took the delay cells
as buffers (3,964 of them on route-21's placement). With both set aside it
put 861 `sg13g2_buf_8` where route-21 had 626 `sg13g2_buf_16` and 247
`sg13g2_buf_8`, for 14,000 um2 less repair area and 16 ps less setup slack
at the placement stage (0.370 against 0.386 ns). The spacing is left to the
repair's slew limit of 1.5 ns: the repair adds no repeater to a net whose
slew stays within it, and the timing repair buffers the critical ones.

Timing ECO
~~~~~~~~~~

The last misses are repaired on the routed block in two stages. The antenna
stage (flow/antenna.tcl, `make antenna`) puts diodes on the antenna faults
that the check finds on the routed wires, extracts the block and saves it
(`5_3_antenna.odb`); the timing ECO (flow/eco.tcl, `make eco`) starts from
that database, so that a change of its rounds does not repeat the antenna
repair (1 h 41 min of route-30's eco stage of 2 h 2 min, when both were one
stage). It runs up to two rounds (`ECO_ROUNDS`), and only while the
extracted block shows a setup or hold miss or a slew or capacitance fault. A
round first repairs, with every other net and cell held, the nets of any pin
over its slew limit (a cell's or an SRAM input's) or over its capacitance
limit, to a margin of 10%: in run route-22 three register outputs (the worst
`u_fifo_mot_wr.read_data[18]_reg/Q`, 326 fF against 300 fF) came out over
the library's limit after the detailed route, although the last electrical
repair at global route had read them under it. A gate on a failing setup
path whose own delay reaches 1.0 ns gets a `sg13g2_buf_8` beside it that
takes all its loads. Setup is then repaired to 0.1 ns by resizing alone: a
gate of the worst failing paths takes a larger cell of its own family, which
keeps its pins and its nets, so that every net keeps its extracted wire and
each move is timed on the routed parasitics; a move is kept when it raises
the worst setup slack (or the total at equal worst slack), keeps hold at
zero or above and adds no slew or capacitance fault. The resizer's own setup
repair, used up to route-30, times each net that it edits on a placement
estimate: in route-30 it read its first round (-0.330 ns) as +0.203 ns,
where extraction gave -0.028 ns. Hold is repaired to 0.05 ns by the resizer.
Parasitics are read per corner as sign-off reads them (capacitance times
1.12 at the slow corner and 0.88 at the fast one, flow/load.tcl). Unchanged
cells are locked while the new and resized ones are legalized. The nets
whose pins, places or cell masters changed lose their wires, and the
detailed router routes them again; the other nets keep their wires as a
start. No global route runs in a round: each rerouted net gets guides over
the box of its pins, one global-routing cell wider on each side, on every
signal layer, and every other net keeps the guides stored in the block. A
global route of the whole block in route-30's second round gave fresh guides
to every net; the detailed router followed them wherever it rerouted, and
took `_02248_` (an xnor to a prefetch pop-pointer register 38 um away) on a
730 um detour (9 fF to 209 fF, a slew fault of 3.03 ns at the register) and
the resized inverter's net `_04800_` 580 um east (196 fF to 327 fF, setup
-0.280 ns). Antenna diodes go in at global route (flow/route.tcl), before
any detailed wire exists; antennas that the check still finds on the routed
wires get their diodes in the antenna stage, and again after each round's
reroute. An antenna round of its own after the first detailed route left
20,076 router faults after its first pass, where the route had ended at 3
(run route-8; cause not read), so such rounds are off by default
(`ANTENNA_ROUNDS`). The rounds do not split clock
leaves; the tree stage splits far ones on placement estimates.

Extraction runs in a session of its own (flow/extract.tcl): in the session
that goes on to write the database, it drops the detailed router's
minimum-area patches from every net that it extracts. Run route-7 wrote its
database after extraction; none of its 89,148 patches was left, and the
sign-off DRC marked 49,217 minimum-area faults (M2.d, M3.d, M4.d).

Clocks
------

The three clocks are mutually asynchronous, and their names in the
constraints are their port names.

========= ========== ============ ============= ===========
clock     mode       period (ns)  setup uncert. hold uncert.
========= ========== ============ ============= ===========
clk_core  func       8.695        0.261         0.050
clk_mac   func       8.0          0.240         0.050
clk_reg   func       20.0         0.600         0.050
all three shift      20.0         0.600         0.050
========= ========== ============ ============= ===========

Timing derates of 0.95 early and 1.05 late apply to cell and net delays.
Every input is driven by `sg13g2_buf_4` and every output drives 10 fF.

Port budgets count from the mean arrival of the port's clock at the
registers. Before the clock tree is built they count from the ideal clock.

============================== ======== =========== ===========
ports                          clock    input (ns)  output (ns)
============================== ======== =========== ===========
`snp_*`                        clk_core 0 to 4.3
`fs_tready`                    clk_mac  0 to 3.2
`fs_tdata`, `fs_tvalid`,       clk_mac              0 to 3.2
`fs_tlast`
`reg_req`, `reg_we`,           clk_reg  0 to 8.0
`reg_addr`, `reg_wdata`
`reg_ack`, `reg_rdata`         clk_reg              0 to 8.0
`scan_in[i]`, `scan_out[i]`    chain i  0 to 40%    0 to 40%
============================== ======== =========== ===========

Crossings between the clocks go through two-flop synchronizers or carry data
held stable by a four-phase handshake. Each crossing path is bounded by
`set_max_delay` of one period of the destination clock, without clock latency,
and has no hold check. The held data must settle before the request that
qualifies it has passed the destination's synchronizer, which takes at least
one destination period, so one period is the largest bound that keeps the
handshake safe. The crossings that exist are `clk_reg` to `clk_core` and back
(configuration, flush, status) and `clk_core` to `clk_mac` and back (buffer
levels, frame length).

The resets have no clock at the port. Each is bounded by one period of its own
domain from the port, so that release reaches the synchronizer within a cycle,
and has no hold check. In `shift`, `test_mode` takes each reset straight from
its port to the flops, under the same bound.

The functional mode holds `scan_en` and `test_mode` at 0 by case analysis, and
`shift` holds both at 1 with all three clocks at 20 ns. The flow itself leaves
both free, so that the shift paths get hold repair together with the
functional ones.

The scan ports use 40% of their chain's clock period outside the block in
each direction. In `shift` that is 8 ns each way at 20 ns, the same split as
the register port, and it leaves 11.4 ns after uncertainty for the path from a
south-edge pin to the far end of a chain, which is at most about 3.9 mm. In
`func` the same share of the chain's clock applies, because the last flop of a
chain also drives its `scan_out` port.

Each SRAM clock pin shares its clock with the pin registers. With ideal
clocks at placement, the SRAM read path has 0.76 ns of slack at `clk_core`
and -0.19 ns at `clk_mac`, where the frame buffer's clock to output is
7.1 ns at the slow corner. Feeding the SRAM clock pin about 0.9 ns ahead of
the register leaves raises these to about 1.7 ns and 0.7 ns, which is for the
clock tree to provide. These figures rest on the SRAM Liberty models and are
estimates.

Clock trees
~~~~~~~~~~~

Each clock has its own tree, built by the stock tree builder after
placement. The library's fanout limit of 8 also holds on clock nets, so the
registers are clustered by eight within 60 um, and buffers stand at most
150 um apart. At that distance the small trees behind the 125 clock gates are
split into levels of eight; at 200, 300 and 400 um the first buffer behind a
gate drove 16 or 32 loads (runs cts-1 and cts-2). Clock nets keep the default
spacing, because the channels are the routing bottleneck.

The builder makes the root of each tree, the buffers of its last H-tree
level and its latency chains from the root buffer, the sink clusters'
drivers from the sink buffer and the other levels from the buffer list.
Release 1.0 gave it `sg13g2_buf_16` as root buffer: 1,304 such cells, eight
behind each 32-flop gate of the prefetch slots, each driving four flops,
and 536 dummy loads that balance branches by adding capacitance. The tree
now takes `sg13g2_buf_8` as root buffer, `sg13g2_buf_4` as sink buffer and
no dummy loads: on the same placement the tree's cell area fell from 95,700
to 57,600 um2 and its power at the slow corner from 24.1 to 17.4 mW, with no
net over the fanout limit and the same clock-pin slews (run cts-2, trial
v9). A root buffer of `sg13g2_buf_4` left 143 clock pins over 0.13 ns of
slew at the slow corner, where the leaf split mends a few dozen.

The builder balances branches behind clock gates with chains of its root
buffer. Inside a chain every cell drives one other cell's input, so the
delay needs no drive: the tree stage rebuilds each chain from `sg13g2_buf_2`
cells, with a last cell of the smallest tree buffer whose slew at the
chain's loads stays within 0.10 ns at the slow corner, and as many cells as
give the old chain's delay at the slow corner to within half a cell
(146 cells in 48 chains became 123 on release 1.0's tree; run cts-2).

The SRAM clock pins are taken off the tree before it is built. Each
`clk_core` macro then gets one buffer from the tree net whose arrival is
nearest 1.2 ns before the registers' mean arrival, counting 2 ns for each
millimetre from the net's nearest load, and moves to earlier tree nets until
its lead is at least 0.45 ns at the fast corner. The `clk_mac` registers sit
next to their port and arrive only 0.5 ns after it, so the frame buffers'
read clocks leave from the port and the register tree is delayed behind
buffers until the lead reaches 1.2 ns at the slow corner. The lead must be
at least 0.3 ns at the slow corner and 0.1 ns at the fast corner on every
SRAM clock pin (the specification's limit), which `make check-clock-tree`
measures.

The lead also decides the hold of the SRAM inputs. The SRAM model's hold
time on its inputs at the fast corner is 0.37 to 0.46 ns with a sharp clock
edge (0.10 to 0.17 ns only with a 0.38 ns clock slew), while a register at
the pin launches about 0.1 ns after its own clock. Release 1.0 aimed at a
lead of 0.9 ns at the slow corner, which gave 0.24 to 0.41 ns at the fast
corner, and hold repair put 270 hold buffers on SRAM inputs (196 on
`A_DIN`, 27 each on `A_ADDR` and `B_ADDR`; run route-21's global route),
although every SRAM input had 5.3 ns or more of setup slack at the slow
corner. A lead of 0.45 ns at the fast corner covers the hold time with the
register's own launch delay; the 0.5 ns or so that it costs those inputs
at the slow corner comes out of that slack.

Sign-off holds every register on a port path within 0.5 ns or 3% of the
period, whichever is more, of its clock's mean register arrival, at every
corner. The builder balances a gated branch against the free ones only
coarsely: in run route-17e the 54 port registers of the cpu capture unit's
channel 1 stood behind a clock gate whose branch had one balancing buffer
where route-16's had eleven, and arrived 0.357 ns before the mean on placement
estimates and 0.628 ns before it at sign-off. The tree stage therefore finds
the port registers itself (those that a data port reaches through logic, or
that reach an output port; on route-17e's tree it counts 363, 68 and 75 for
the three clocks, as sign-off does), and while one of them arrives more than
0.15 ns before the mean at the slow corner, puts one buffer at the clock input
of the highest gate or tree buffer above it whose port registers are all
early, a round at a time. A late branch, whose port registers are all more
than 0.15 ns after the mean, has its highest such clock input (a clock
gate's, a tree buffer's, a latency chain cell's or the register's own)
moved to an earlier net of the branch above it (below the same clock gate,
or below none), by the lateness of its least late port register, chosen
like an SRAM tap by arrival and by distance, with a free fanout slot. A
round of such moves that leaves the worst register further from the mean
is taken back, and no late branch moves after it. Run route-22 moved no
late register and left 110, the latest 0.573 ns after the mean: the
far-leaf split had hung the two first-stage flops of the packer's
synchronizer from `clk_mac` 620 um from their tree buffer, and sign-off
read 0.589 ns of port skew on `clk_core`. A first form of the move, on the
late flops one at a time, hung six flops of the dsp capture unit's channel
1 on its clock gate's own output, slowed the whole gated branch and left it
0.930 ns after the mean (stopped trial). Moving the branch's top input
instead took the worst port register from 0.424 to 0.189 ns of the mean
on route-26's placement (run route-26b, the tree stage alone): the channel's latency chain was shortened by
moving one of its cells' input, and the synchronizer flops' tree buffer
moved to an earlier net.

The ECO adds flops behind the packer's gate and the control register's,
holding and settings gates. Each of these keeps at least eight free sink
slots below the fanout limit; a gate with fewer gets a second leaf beside its
fullest one. The same check counts them.

Scan
----

Every flop is a scan flop with a reset (`sg13g2_sdfrbpq_1`). The flow swaps
the flops by a database script before the power grid is built, because the
scan replacement command stops on IHP once a grid exists. All scan enables are
driven by `scan_en`.

After global placement the flops are stitched into eight chains by location.
Chains 0 to 5 share the `clk_core` flops in equal parts, chain 6 holds the
`clk_mac` flops and chain 7 the `clk_reg` flops, so no chain mixes clocks.
Within a domain the flops are ordered along columns 50 um wide, upward and
downward in turn. Each chain is turned so that it ends nearer its `scan_out`
pin. A chain never ends on a flop whose D input comes from another clock, a
port or a tie cell, because the first stage of a synchronizer must feed
nothing but its second stage. The SRAMs are not scanned.

The stitch comes before the tree, so neighbours in a chain can hang on
different clock leaves, behind different clock gates, and each link whose
capturing flop is clocked later than the launching one needs hold delay in
shift mode: release 1.0's global route had 900 hold buffers ending on scan
inputs (run route-21). Once the tree is built, the tree stage orders each
chain again (flow/scan_order.tcl). A chain keeps its flops, its head and its
tail, which the port balancing has measured; its interior goes leaf by leaf,
the leaves in nearest-neighbour order from the head with a cost of 40 um for
leaving a leaf and 3 um for each picosecond by which the next leaf's clock
arrives more than 30 ps later at the fast corner, and the flops of a leaf in
nearest-neighbour order. A flop whose Q drives the next flop's D keeps that
neighbour, which holds every synchronizer's first stage in front of its
second. On release 1.0's tree the links between leaves fell from 6,863 to
2,473, the links with a capture clock more than 30 ps late from 1,022 to
187, and the chains' length grew from 262.0 to 267.6 mm (run cts-2).

===== ======== ===================
chain clock    flops
===== ======== ===================
0-5   clk_core 1,400 to 1,401 each
6     clk_mac  219
7     clk_reg  1,294
===== ======== ===================

Spare cells
-----------

The base carries spare cells, so that a late change of function can be made
as a metal-only revision once the base's masks are made: every cell keeps
its place, fill included, and only wires and vias change. The changes that
such a block gets late are in its settings and their transfer to the core,
the capture filters, the compressors' coding, and the packer's close and
header terms. A change of that kind touches a few dozen gates and a few
registers in one or two regions, so each region that holds such logic
carries clusters of spares spread over its logic, and the regions with the
most settled function carry fewer.

Each cluster holds the mix below. Flops, inverters and two-input gates come
in pairs or threes because a changed term most often needs a register and
its enable, or an inversion. The multiplexers serve as hold multiplexers
for spare flops, whose clock runs free (below). The delay cells and the
buffers repair hold and slew on rewired nets, and the two diodes serve
rerouted nets that break the antenna rule. The functional ECO's gate-level
patch needed 26 repair buffers besides its 71 cells (run eco-2), so each
cluster carries two delay cells and two small buffers.

===================== ===== ======================================
cell                  count use
===================== ===== ======================================
sg13g2_sdfrbpq_1      2     register with reset, in the chains
sg13g2_mux2_1         2     hold multiplexer of a spare register
sg13g2_inv_1          3     inversion
sg13g2_nand2_1        2     two-input terms
sg13g2_nor2_1         2     two-input terms
sg13g2_nand3_1        1     three-input terms
sg13g2_nor3_1         1     three-input terms
sg13g2_nand4_1        1     wide terms, zero and full tests
sg13g2_nor4_1         1     wide terms, zero and full tests
sg13g2_a21oi_1        1     and-or terms
sg13g2_o21ai_1        1     or-and terms
sg13g2_a22oi_1        1     select of two sources
sg13g2_xor2_1         1     parity, compare, count bits
sg13g2_xnor2_1        1     parity, compare, count bits
sg13g2_buf_2          2     fanout, slew
sg13g2_buf_8          1     long net to another region
sg13g2_dlygate4sd3_1  2     hold delay
sg13g2_antennanp      2     antenna diode
sg13g2_tielo          7     inputs held low, at most 8 loads each
sg13g2_tiehi          1     resets of the spare registers held off
===================== ===== ======================================

A cluster is 35 cells and 450.0 um2. The count follows the region's logic,
one cluster for about 1,000 cells where the function is large and
settled, and for about 300 to 500 cells in the packer and the register
block, whose terms change most often and whose channels are narrow. The
FIFO channels hold the pin registers of the SRAMs, whose function is fixed,
and carry none. The cell counts are those of the global placement of run
route-28.

============ ===== ======== ===== ===========================
region       cells clusters flops spare clocks
============ ===== ======== ===== ===========================
west_cpu     8,170 8        16    clk_core
west_dsp     8,345 8        16    clk_core
west_mot     8,342 8        16    clk_core
prefetch     3,756 4        8     clk_core
packer       1,693 6        12    clk_core
frame_output 735   1        2     clk_mac
registers    2,767 6        12    clk_reg (5), clk_core (1)
============ ===== ======== ===== ===========================

The 41 clusters come to 1,435 cells and 18,450 um2, 1.8% of release 1.1's
cell area of 1,015,229 um2. Within a region the clusters stand at the
centres of groups of about equal numbers of cells (Lloyd's iterations from
a grid over the region, on the global placement), so they follow the logic
and not the region's box. Each clock with more than 100 flops in a region
gets clusters in proportion to its flops, at least one, and the clusters
with the largest share of that clock's flops within 150 um take it. The
register block thus has one `clk_core` cluster beside the status snapshot
and the core's copies, and five on `clk_reg`.

The stage (flow/spares.tcl) runs after global placement, inside the global
placement step, before the chains are stitched. It places each cluster at
its centre in its region, and the legalizer spreads it. Gate inputs go to
tie-low cells, at most eight loads each, and the gates, the ties and their
nets are marked dont_touch, so that repair and the tree leave them alone.
The spare registers are not marked, since the tree builder stops on a held
sink (ODB-0370). Their D input is tied low and their reset tied off, their
clock pin is on the clock's root net, so that the tree makes them sinks of
free-running leaves, and they are stitched into the chains like every
other flop. In shift they pass the chain on, and in capture they load 0.
A spare register that takes the place of a gated register gets a spare
multiplexer in front of D, holding Q while the gate's enable is low, so it
stays timed like every other register on its leaf.

The check of the placed floorplan (scripts/check_floorplan.py) counts the
spare cells of each master in each region, ties included, against this plan
and checks that every spare input is on a spare tie net. The same count runs
on the routed base after every repair (`make check-spares`), so a spare
register that a repair resized or a spare that moved to another region
fails it. The bad case has a lone spare inverter, untied, outside every
region.

The first build with spares, run route-29, gives their cost by class
against release 1.1: 1,435 cells, 18,449 um2 (1.8% of the cell area) and
0.383 mW on the workload run, with 56 more clock-tree cells and 0.44 mW
more tree power to reach the spare registers. By the kit's Liberty each spare register
presents about 3 fF at its clock pin (typical corner), and the 82 spare
registers add 0.8% to the 9,831 clock sinks. Their leaves run free, so
their clock power is spent in every cycle.

Functional ECO
--------------

The revision `btu_eco` adds the idle close to the packer (eco/). Its layout
is made by a script on the routed base layout (flow/eco_functional.tcl,
`make eco-layout`), which keeps the macros, the clock tree and every base
cell where they are. scripts/eco_patch.py reads the synthesized netlists of
both revisions and simulates them and the base layout with random patterns.
It finds the flop, clock-gate and macro inputs and the output ports whose
function the revision changes, and the revision's new flops, and writes a
patch of new cells and rewired pins. The new logic is copied from the
revision's netlist. Where a net of the base layout already carries a
signal that the new logic needs and has a free slot below the fanout limit
of 8, the nearest such net is reused. A net that is full gets a buffer that
takes over one of its loads, never the buffer of an earlier split while
another load is left, and a new net's buffered copy takes that net's next
loads: before this rule the frame-close select of the packer's length
registers became a chain of five buffers of fanout 2 (0.68 ns, run
route-19e; run eco-6). ABC's `cec` proves every reused net
and every point that the revision leaves unchanged, and each counterexample
joins the patterns for the next attempt. The patched layout is proved
against the revision before routing and again after the last route, and
sign-off's equivalence check proves the final netlist against the
synthesized revision.

The cells of the replaced logic stay in place with their outputs
disconnected. Every base cell, antenna diodes included, therefore keeps its
name and place, and the frozen check needs exceptions only for the new
flops, whose names come from the RTL. Each new flop is placed at the sinks
of a leaf of its own clock gate that has a free slot, the leaf nearest the
registers that read it, and is connected to that leaf. The idle count takes
the packer's gate, the core copy of `CONTROL.IDLE_CLOSE` the settings gate,
and the register bit and its holding flop the control register's and the
holding gates. Placed at the registers that read it, the core copy hung
1,100 um of clock wire on its leaf and saw 668 ps of clock slew (run
eco-1). A new flop joins the scan chain of its clock between the two flops
where the detour is shortest, never behind the first stage of a
synchronizer. The new cells are legalized with every other cell locked.

The resizer then repairs slew, capacitance, setup and hold. It may buffer
and resize only on the nets that the ECO touched and on those whose wires
the detailed router has changed. Every other net, the clock nets and the
base cells without a pin on such a net are held. On extracted parasitics
it may also resize in place the base cells on the setup paths below the
margin that run through an ECO cell, worst path first, as many as the cell
limit leaves room for less a reserve of 40: on route-19e's layout the ECO's
worst path began at a base flop of drive 1 with 168 fF on its output. A
base cell that it sizes up goes back to its old size where the new one
would overlap a neighbour or leave its row, and the repair runs again with
that cell held, for at most four passes. On extracted parasitics each pass
reads the extraction again before the next, because the resizer estimates
every net that it edits from placement: in a scratch session on route-19e's
ECO layout a repair read +0.004 ns, and -0.104 ns with the wires' own
parasitics (run eco-6). The repair runs on three kinds of parasitics:

================================= ============ ============
parasitics                        setup margin hold margin
================================= ============ ============
placement estimate                0.4 ns       0.05 ns
global routes                     0.2 ns       not repaired
extracted, until nothing changes  0.1 ns       0.02 ns
================================= ============ ============

The global routes show the detours round the frame buffers that the
placement estimate misses. Repaired on the estimate alone, the ECO on the
layout of run route-14 lost 4.02 ns of setup on the idle count once routed.
Hold is not repaired on the global routes, because their estimate of the
clock nets showed 1,234 false hold misses across the base layout (run
eco-1).

Only the nets whose pins, places or cell sizes changed lose their wires. The
detailed router routes them and keeps every other wire as a start, although
it still moves some wires of neighbouring nets. A net that breaks an
antenna rule after the route and is either rerouted or free of faults in the
base layout gets a diode beside each gate that the check names, and is
routed again, for at most three rounds. The base layout's own antenna
faults stay as they are. Each route is extracted in a session of its own
(flow/extract.tcl) and followed by a repair round on the extracted
parasitics, up to two rounds (`ECO_LAYOUT_ROUNDS`). In run eco-1 a net that
the router had moved came out at 358 fF against its limit of 300 fF,
although setup and hold were met. Each extracted round's database is kept,
and the stage hands on the best: no slew or capacitance fault against the
repair's limits first, then the larger of the worst setup and hold slack,
a later round winning within 5 ps. The chosen round's listing is proved
against the revision, and its database, DEF, netlist and timing are
written in a session of their own (flow/eco_final.tcl). In run eco-6 the
last round read -1.878 ns against -0.073 ns before it, on a base net that
the router had rerouted at twice its capacitance. The repair's slew limit
is tighter than the kit's, so in run route-20 every round had 194 to 197
such faults and the choice fell to slack alone.

The script fails when the cells that it adds, moves or resizes exceed 200
(`ECO_CELL_LIMIT`), when a base cell would move or be removed, and when the
revision removes a point, changes an output port or changes a point on a
cloned cell. It writes the added and resized cells to eco/cells.txt, each
with its master, its placed origin and its orientation.
`make eco-layout-bad` runs it with a limit of 20 cells and passes only if it
stops before routing, and `make eco-verify-bad` passes only if the unpatched
base layout fails the comparison with the revision. `make signoff-eco`
builds the layout and runs sign-off of `btu_eco` and these checks, with the
scan shift through every chain of the ECO layout (`make check-scan-eco`).

Run eco-2, on the routed block of run route-16, gave the following figures.
Timing, antennas and routing are sign-off's.

=========================================== ==================
item                                        run eco-2
=========================================== ==================
cells of the patch                          84
repair buffers                              26
antenna diodes                              1
cells resized, moved, removed               1, 0, 0
nets rerouted                               196
setup, slow corner (route-16: +0.331 ns)    +0.140 ns
hold, fast corner (route-16: +0.051 ns)     +0.051 ns
antenna faults that route-16 lacks          0
routing faults (route-16: 5)                1, route-16's own
=========================================== ==================

Power grid
----------

The cells take their supply from Metal1 rails along the rows. Vertical
TopMetal1 straps and horizontal TopMetal2 straps, 4 um wide, carry VDD and VSS
at a pitch of 150 um for each net, with the two nets interleaved 75 um apart.
The TopMetal2 straps reach the block edge and are the block's supply pins.
Because no TopMetal2 line is wider than 5 um, the kit's rule of 5 um between
wide TopMetal2 lines that run side by side for over 50 um does not apply, and
the two nets stand 71 um apart in any case. There is no ring.

The SRAMs bring VDD, VDDARRAY and VSS up on vertical Metal4 stripes. A macro
grid over each SRAM crosses them with horizontal Metal5 straps, 2 um wide at a
pitch of 40 um for each net, and connects those to the TopMetal1 straps above.
Metal5 is the only signal layer over the SRAMs, so these straps take about a
tenth of its tracks there and no more.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of 1.2 V, 36 mV on each rail. The figures below are an
estimate from the Liberty power at the typical corner, with every input
toggling once in ten cycles on the globally placed netlist of run place-6,
before the clock tree (`make power-estimate`). They give 181 mW, of which
32 mW is in the SRAMs. The estimate allows 220 mW to cover the clock tree.

=============================================== =====================
quantity                                        value
=============================================== =====================
cell power, with the tree                       about 190 mW
cell current density, average over the rows     6.2e-8 A/um2
current density in the densest region (51.8%)   9.3e-8 A/um2
Metal1 rail, 0.44 um at 0.135 ohm/sq            0.31 ohm/um
rail current per um (one row of 3.78 um)        3.5e-7 A/um
=============================================== =====================

A rail is fed from both ends by TopMetal1 straps of its net 150 um apart, so
its worst drop is the current per length times the resistance per length
times the square of the span, over eight:

    3.5e-7 x 0.31 x 150^2 / 8 = 0.31 mV

A TopMetal1 strap (4 um at 0.021 ohm/sq, 0.0053 ohm/um) collects a column
150 um wide, 1.4e-5 A/um at the densest region, between TopMetal2 straps
150 um apart:

    1.4e-5 x 0.0053 x 150^2 / 8 = 0.21 mV

The via stack from Metal1 to TopMetal1 passes about 5.3e-5 A at each crossing
through roughly 4 ohm, 0.21 mV. The busiest SRAM draws 5.3 mW, 4.4 mA,
through five Metal5 straps of each net. A Metal5 strap (0.052 ohm/um) that
carries a fifth of it over 150 um between TopMetal1 crossings drops about
0.2 mV.

The block's own drop is therefore below 1 mV on each rail, well under 3%,
which leaves nearly all of the limit to the levels above the block. Widths and
pitches are chosen for the connection of the upper level and for current
density rather than for drop. The figure from the sign-off run replaces this
estimate once the block is routed.
