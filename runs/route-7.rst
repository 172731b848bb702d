route-7: trial route of the route-6 global route, and sign-off on it
======================================================================

The repaired global route of run route-6, routed with the detailed-route
stage of this commit at 14 threads for 8 passes without antenna repair
(`ROUTE_PASSES=8 ANTENNA_ROUNDS=0`), the ECO stage with no round
(`ECO_ROUNDS=0`), extraction and streaming as in `make gds`. A full route of
24 passes takes about 1 h 32 min at 8 threads (run route-6d), which with
antenna repair and the sign-off run did not fit the session.

Detailed route
--------------

    37,939  20,148  18,868  3,578  1,890  1,415  1,070  773

The eight passes took 41 min (3 h 56 min of processor time). The layout has
48,033 cells besides 114,497 fill cells and no diodes. The flow's own
extraction (typical rules) gave `clk_core` setup -1.888 ns (50 endpoints),
hold -0.470 ns at the fast corner (937 endpoints), `clk_mac` +0.755 ns,
`clk_reg` +9.995 ns.

Sign-off
--------

`signoff run signoff/btu.toml --record` ran whole on this layout.
It ended::

    SIGNOFF OPEN btu (not signed off): 22 passed; open: routing, antenna,
    drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt,
    levels, faults, record

=================== =========== ==============================================
check               result      figure
=================== =========== ==============================================
bench, coverage     pass        17 bench items; 99.75% lines, 99.73% branches
mutants             pass
gatesim, equiv, rtl pass        final netlist, scan held at 0
structure, size     pass        36,448 cells after synthesis
crossings           pass        9 entries
placement, macros   pass
grid, ir            pass        worst static drop 0.19%
power               pass        58.6 mW on the workload run
corners, sdc        pass
parasitics          pass
constrained         pass
exceptions, goals   pass
slack               open        setup -2.729 ns (97 endpoints); hold -0.411
                                ns fast, -0.434 ns typical (884 and 560
                                endpoints)
clocks              open        clock-pin slew 441 ps on 35 pins (limit 150);
                                port skew 0.95 ns slow on 2 of 363 registers
electrical          open        42 slew and 74 capacitance misses, slow
routing             open        10,184 faults (Min_Area Metal2 8,037, Metal3
                                1,189; shorts 296)
antenna             open        334 nets
lvs                 open        49 shorts
drc                 open        M2.d 38,871, M3.d 7,976, M4.d 2,370, M2.b 80,
                                M3.b 12, M4.b 10, M2.a 3; NW.b1 gone
record              written     runs/signoff.csv
=================== =========== ==============================================

Against run route-1: setup -3.60 to -2.73 ns, hold -0.081 to -0.43 ns,
LVS shorts 167 to 49, spacing markers (M2.b, M3.b, M4.b) 1,167 to 102,
NW.b1 264 to 0, antenna nets 489 to 334. The minimum-area markers are new;
they were not read further in this session.

The hold misses are the FIFO read-data and scan paths into the `dsp` and
`cpu` prefetch slots: the slots' clock arrives 0.6 to 0.7 ns after the
FIFO registers' at the fast corner. Every repair round at global route
reroutes the clock nets too, so the last round's hold repair was done
against other clock arrivals (run route-6).

The project's own checks on this layout: the scan shift simulation of the
final netlist passes on all eight chains (9,914 flops); TopMetal2 spacing
passes (23 shapes, none wider than 5 um); the clock-tree check fails on the
`cpu` read FIFO, whose clock leads by 0.281 ns slow and -0.055 ns fast
(limits 0.3 and 0.1 ns), while the other macros lead by 0.45 to 1.05 ns
slow and 0.23 to 0.45 ns fast and every ECO gate keeps 13 or more free
sink slots.
