route-13: release build with sign-off's RC corners and wider margins
=====================================================================

`make signoff THREADS=8` in a fresh clone of commit d61b215 with an empty
build folder and an empty HOME, started at 23:00: route-12's flow with the
wire estimates and the extracted SPEF per corner (capacitance times 1.12 at
the slow corner and 0.88 at the fast one) and repair margins of 0.4 ns
setup and 0.1 ns hold after the tree and at global route. Every figure
below is at the scaled capacitance, so it compares with sign-off, not with
route-12's flow figures.

========================== =========== =========== ==========
stage                      setup (ns)  hold (ns)   endpoints
========================== =========== =========== ==========
placement repair           +0.272      -0.254      0 / 377
after the tree             -0.357      +0.076      2 / 0
first global route         -2.683      +0.005      260 / 0
repair round 1             -0.723      -0.091      37 / 5
repair round 2             -0.891      +0.007      30 / 0
after antenna repair       -0.892      +0.007      30 / 0
========================== =========== =========== ==========

The tree split 40 clock leaves with 97 buffers; every SRAM clock leads by
0.58 ns or more at the slow corner and 0.21 ns or more at the fast one.
Global route: overflow 0, 5.54 m of wire; the antenna repair found 471
nets and left none (326 diodes).

All 30 setup misses after the global route lie in the capture units: from
`timestamp_q` or `written_timestamp` into the queue entries' `short_delta`
and `far_apart` fields, through the 32-bit distance to the last written
event. The synthesized netlist maps that subtraction and its comparisons to
a borrow chain of about 30 cells (5.8 ns with no wire at the slow corner);
repair can size it but not shorten it. A lower delay target for abc (40%
of the period in place of 60%) and a Kogge-Stone carry map before the fine
synthesis step were each tried on the netlist alone and gave the same
chain (5.78 and 5.82 ns), so neither was adopted. The config-load tree into
`u_packer.marked`, route-12's worst path in sign-off, no longer misses at
global route.

The detailed route converged more slowly than route-12's:

    37,529  20,220  19,103  1,976  1,189  963  925  844  809  761

After pass 8, 406 of the 809 faults lay at the south-west corner of frame
buffer 0, as in route-12, and about 260 were shorts of two nets with the
SRAM supply pins on Metal4 and Metal5 over the `cpu` write and `dsp` read
FIFOs (x 900 to 1,100 um, y 400 to 800 um), where those nets cross the
column.

The route ended its 24 passes with 418 faults after 2 h 4 min:

    37,529  20,220  19,103  1,976  1,189  963  925  844  809  761  633
    418  418  418  418  414  385  678  473  448  434  434  434  432  418

Extracted by the final stage, with capacitance per corner as sign-off reads
it, the block has setup -0.873 ns on 15 endpoints (TNS -3.44 ns), the
three worst that the stage reports in the capture units' distance logic,
and hold -0.023 ns on one endpoint at the fast corner; route-12 read -1.300 ns on 58 endpoints and
-0.116 ns in sign-off on the same basis. `clk_mac` has +0.574 ns and
`clk_reg` +10.18 ns.

Guides across the FIFO column (route-13g)
-----------------------------------------

The two nets behind most of the remaining faults, `net3008` and `net2991`,
run from repeaters that repair placed in the `dsp` channel (x 986 to
1,004 um, y 811 to 826 um) to drop-count registers of the register block at
about (1,600, 280) um. Their global-route guides went straight down over the
`dsp` read and `cpu` write FIFOs on Metal4 (x 1,001 to 1,008 um, y 274 to
814 um), and the detailed router could only follow them through the macros'
supply pins. The SRAM's obstructions leave the global router some Metal4
tracks over the macros: a probe of route-13's tree with Metal2 to Metal4
closed over every macro by a region adjustment gave 3,115,787 track
resources against 3,117,019, overflow 0 in both, 5.480 m of wire against
5.484 m, and setup at the first global route -2.871 ns against -2.557 ns
(TNS -172.7 ns against -167.8 ns). The route stage, the ECO stage and the
probe now close those layers over the macros. This was measured at global
route only; no detailed route has run with it yet. The ECO net of run
route-12x that shorted across the column ran the same way.

Sign-off of this layout (the build's own clone, whose pending list was
still route-8a's), read at 02:10 while its DRC was still running:

=============================== ==============================================
item                            figure
=============================== ==============================================
setup, func, slow               -0.873 ns, 15 of 20,369 endpoints;
                                `u_capture_dsp.timestamp_q[1]` to a queue
                                entry's `short_delta` bit
hold, fast                      -0.023 ns on one endpoint
clock-pin slew, typical         199.2 ps on 8 of 9,914 pins
slew / capacitance, slow        2 SRAM address pins up to 0.628 ns; 7 SRAM
                                read-data pins up to 75.4 fF
antenna                         93 nets, ratio up to 285.8
routing                         410 router faults in the layout, nearly all
                                of `net2991` and `net3008` with the SRAM
                                supply pins over the column
LVS                             181 shorts, the same two nets with VDD and
                                VSS
=============================== ==============================================

Against route-12 the parasitics per corner and the wider margins took setup
from -1.300 to -0.873 ns and from 58 to 15 endpoints, hold from -0.116 to
-0.023 ns, and the electrical misses from 32 pins to 9, but this layout does
not route clean; the next build takes the closure of Metal2 to Metal4 over
the SRAMs (commit df1a008).
