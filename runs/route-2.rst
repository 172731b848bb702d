route-2: global routing over the SRAMs
=======================================

The clock-tree database of run cts-1 (build/rel, the same database that run
route-1 routed), taken through the global-route stage only, at 8 threads,
with flow/route_over_macros.tcl.

Cause
-----

Run route-1 found no global-route guide over any SRAM. Three global routes
of the same database, with every signal net removed but one two-pin net from
(597.6, 733.3) um west of the FIFO column to (1325.8, 729.5) um east of it,
level with the middle of `u_fifo_dsp_rd`:

=============================================== ==================================
database                                        guide of the one net
=============================================== ==================================
as built                                        Metal3 through the `dsp` channel
                                                at y = 785 um, 110 um of detour
power-grid special wires removed                the same
SRAM instances removed                          Metal3 straight at y = 727 um
SRAM master declared a core master              Metal5 straight over the macro
=============================================== ==================================

The router's own resource table shows the same: with the SRAMs as block
masters its Metal5 holds 857,193 tracks by gcell, 70% of the 1,222,688
without them; with the master declared a core master, 1,171,564, the
difference being the Metal5 straps. Its obstructions (19,600 shapes on
Metal1 to Metal4) stay in force either way. The router thus blocks every
layer over a block instance, whatever its abstract leaves free, and the
flow now declares the SRAM master a core master for the length of each
global route and a block again before any other step reads it.

Result at global route
----------------------

======================================= ============ ============
figure                                  route-1      route-2
======================================= ============ ============
overflow, first global route            168          0
`clk_core` setup before repair (ns)     -2.952       -2.393
  endpoints                             969          782
hold before repair (ns)                 -0.749       -0.066
  endpoints                             1,308        29
overflow after repair and rerouting     1,685        0
`clk_core` setup after repair (ns)      -3.284       -0.654
  endpoints                             120          51
hold after repair (ns)                  -0.324       -0.009
======================================= ============ ============

Usage after repair is 30% on Metal2 and Metal3, 9% on Metal4 and Metal5.

What remains
------------

The worst path left is logic, not wire: the record-delta carry chain of a
capture channel (`u_capture_cpu.g_channel[1].written_timestamp[1]` to
`entry[48]`, some thirty levels of nand3 with 0.15 to 0.25 ns each), which
met timing after placement with 0.05 ns of margin and lost it to the
routed wire loads. Before repair the worst paths were fanout trees of the
smallest buffer (`sg13g2_buf_1`, 1.4 to 1.9 ns a stage) on nets 400 to
1,500 um across. The next run therefore repairs placement to a margin of
0.4 ns, keeps `sg13g2_buf_1` out of repair, and gives the global-route
stage a second repair round when the first leaves a miss.

Higher layer adjustments were tried on the repaired database, global route
only, at 4 threads each, for a shorter detailed route:

=============================== ========== ============ ===================
adjustments (Metal2, 3, 4-5)    overflow   wire (um)    router time
=============================== ========== ============ ===================
0.2, 0.1, 0 (the flow's)        0          5,135,889    27 s at 8 threads
0.45, 0.35, 0.1                 0          5,600,440    4 min 29 s, 26
                                                        extra passes
0.65, 0.5, 0.15                 501        6,268,600    17 min 51 s, 50
                                                        extra passes
=============================== ========== ============ ===================

The flow keeps 0.2, 0.1 and 0: the higher settings add 9% and 22% of wire,
and the highest does not clear its overflow.
