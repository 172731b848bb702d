route-1: first routing
======================

The clock-tree database of run cts-1 (build/rel), routed with the flow of
commit 41a8215 at 8 threads.

Global routing
--------------

With the stock-like layer adjustments of 0.65, 0.5 and 0.15 (Metal2, Metal3,
Metal4 and 5), global routing had not removed its overflow after 50 passes,
and the router then took the wider clock spacing off one net after another
and started again. A trial with 8 passes gave the overflow, and a count of
the report by 200 um tiles put it over the FIFO column, in the `cpu` channel
and in the east strip beside frame buffer 0::

    Metal2          226808         99061           43.68%             0 /  4 / 1712
    Metal5          704785        189374           26.87%             7 /  1 / 8404
    Total          1867196        620861           33.25%            13 / 17 / 17823

The nets in the overflow were mostly the configuration and status buses
between the register block and the west (`hold_filter_base`,
`hold_filter_limit`, `status_drop_count`, `status_frame_count`), 484 nets in
all that cross the FIFO column. The router's guides show no Metal5 over the
SRAMs at all, although the SRAM abstract blocks Metal1 to Metal4 only, and
the Metal5 capacity that it reports is about 70% of the tracks, the share
outside the eight macros. Every crossing therefore takes one of the three
124 um channels, which the FIFO pin registers also use.

=============================== ========== ============
adjustments (Metal2, 3, 4-5)    passes     overflow
=============================== ========== ============
0.65, 0.5, 0.15                 8          17,823
0.45, 0.35, 0.1                 8          7,322
0.3, 0.2, 0                     8          946
0.3, 0.2, 0                     50         3,018
0.2, 0.1, 0                     50         166
=============================== ========== ============

The flow uses 0.2, 0.1 and 0, and builds the clock trees without wider
spacing.

Timing at global route
----------------------

With the routed parasitics `clk_core` fell from -0.024 ns after the tree to
-2.952 ns (969 endpoints) and hold from +0.027 to -0.749 ns (1,308
endpoints). Two causes showed in the paths:

- Gates that drive a net around the SRAMs: an `a21oi_1` in the packer took
  2.49 ns, and an inverter driving the packer's pop to a FIFO read pointer
  across the block 2.29 ns.
- A clock leaf routed around the congested `cpu` channel: the leaf buffer
  of `u_fifo_cpu_wr.published_pointer[4]` took 1.34 ns at the fast corner,
  against 0.12 ns for its neighbour's leaf, which gave a 1 ns hold miss on
  the scan path between the two.

A second global router (`-use_cugr`) does route Metal5 over the SRAMs and
left the clock arrivals within 0.43 ns at the fast corner, but reports a
larger overflow by its own measure, so the flow keeps the default router.

Repair at global route first ran with incremental routing, which had not
finished its first pass after ten minutes, and antenna repair before
detailed routing then stalled in its own incremental routing for over twenty
minutes on one core. Repair now reads the first global route, the block is
routed again, and antennas are repaired after detailed routing. Cutting
wires at 600 um was tried and dropped: the resizer warned that it was below
its best repeater distance of 1,471 um (RSZ-0065) and had not finished after
fifteen minutes.

Detailed routing
----------------

Detailed routing of the repaired global route (overflow 1,685, setup
-3.284 ns, hold -0.324 ns) took eleven minutes for its first pass and left
51,130 violations, so 24 passes would not have ended within the session. The
trial route ran four passes (`ROUTE_PASSES=3 ANTENNA_ROUNDS=0`)::

    [INFO DRT-0199]   Number of violations = 51130.
    [INFO DRT-0199]   Number of violations = 27584.
    [INFO DRT-0199]   Number of violations = 25988.
    [INFO DRT-0199]   Number of violations = 7015.

Extraction in flow/final.tcl then gave `clk_core` -2.599 ns (118 endpoints),
`clk_mac` +0.131 ns, `clk_reg` +9.44 ns and hold -0.107 ns (27 endpoints),
and the layout was streamed with KLayout (runs/route-1.png).

Sign-off on the trial layout
----------------------------

`signoff run signoff/btu.toml` ran whole on the trial layout (both modes, the
slow, typical and fast corners) and ended::

    SIGNOFF FAIL btu (not signed off): 5 passed; failed: gatesim, size, equiv, rtl,
    structure, crossings, frozen, placement, macros, grid, power, ir, corners,
    parasitics, sdc, constrained, exceptions, goals; open: routing, antenna, drc,
    lvs, slack, clocks, electrical, record

Each check in the "failed" list failed on one item only, a row of the
pending list under which nothing failed any more ("nothing fails under the
pending row btu:gatesim: remove the row"); all its other items passed, and
those rows have been removed. With the pending list as committed the same
results leave only the open checks below.

=================== =========== ==============================================
check               result      figure
=================== =========== ==============================================
bench, coverage     pass        as in CI
gatesim, equiv, rtl pass        final netlist, scan held at 0
structure, size     pass        36,448 cells after synthesis
crossings           pass        9 entries
placement, macros   pass
grid, ir            pass        0.28% on VDD (3.39 mV), 0.23% on VSS
power               pass        59.4 mW on the workload run, typical corner
corners, sdc        pass
constrained         pass
exceptions          pass
slack               open        setup -3.60 ns (214 endpoints), hold -0.081 ns
clocks              open        clock-pin slew 435 ps on 36 pins (limit 150)
electrical          open        143 slew and 188 capacitance misses
routing             open        router violations of the unfinished route
antenna             open        489 nets
lvs                 open        167 shorts
drc                 open        M2.b 949, NW.b1 264, M4.b 145, M3.b 73, M2.a 16,
                                M5.b 13, Metal2 off grid 2, M4.e 1
record              recorded    size, slack, power and IR run again with
                                --record wrote runs/signoff.csv
=================== =========== ==============================================

The project's own checks on the same layout: the scan shift simulation of
the final netlist passes on all eight chains (9,914 flops); TopMetal2
spacing passes (23 straps, none wider than 5 um); the clock-tree check
fails, because the `cpu` FIFOs' clock tap leads the registers by only
0.004 ns at the fast corner (0.58 ns slow) once its net is routed around the
congested channel.

What follows
------------

Every open item traces back to the channels: the global router blocks all
layers over the SRAMs, so the 484 nets that cross the FIFO column, the FIFO
pin-register wiring and the clock leaves share three 124 um channels, and
routes that detour around them slow the paths and clocks that use them. The
next attempts, each judged at global route: find out why Metal5 over the
SRAMs carries no capacity in the default router (the second router,
`-use_cugr`, routes there); repair with at least `sg13g2_buf_2`, since the
single-drive buffers of the fanout trees took 1.9 to 2.4 ns each on the
routed wires; and move the settings registers of each port next to its
capture band, so that only the register write and read buses cross the
column.
