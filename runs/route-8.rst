route-8, route-8a, route-8e: full detailed route of the route-6 global route, sign-off, and a timing ECO round
===========================================================================================================

route-8
    The repaired global route of run route-6 (the input of runs route-6d
    and route-7), routed by the detailed-route stage of commit 129500b at
    12 threads for 24 passes, with its antenna rounds.
route-8a
    The checkpoint of route-8 before its antenna round, finished by the ECO
    stage with no round (`ECO_ROUNDS=0`: extraction only) and the final
    stage of commit a6a8680 at 4 threads, streamed, and signed off whole.
route-8e
    The same checkpoint, with one round of the timing ECO stage of commit
    98287fb at 12 threads (`ANTENNA_ROUNDS=0 ECO_ROUNDS=1`).

The commands are those of `make eco final gds`, run on build folders that
held the route-6 global route.

Detailed route
--------------

Router faults after each of the 25 passes (1 h 34 min):

    37,939  20,148  18,868  3,578  1,890  1,415  1,070  889  773  373
    303  226  116  69  61  56  56  57  22  22  22  3  3  3  3

The first nine passes gave the same counts as run route-7 at 14 threads.
The stage wrote its checkpoint 5_2_detail_route.odb. The antenna check then
found 335 nets (350 pins); with the fill taken out, repair inserted 491
diodes and legalized them (the DPL-0036 failure of run route-6d is gone).
The router's pass 0 after that repair left 20,076 faults, where the route
had ended at 3, and the run was stopped there; the cause was not read. Runs
route-8a and route-8e started from the checkpoint instead, and the antenna
rounds after a detailed route are now off by default.

Sign-off of route-8a
--------------------

`signoff run signoff/btu.toml --record` ran whole on the layout of
route-8a. It ended::

    SIGNOFF OPEN btu (not signed off): 22 passed; open: routing, antenna,
    drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt,
    levels, faults, record

=================== =========== ==============================================
check               result      figure
=================== =========== ==============================================
bench, coverage     pass        17 bench items; 99.75% lines, 99.73% branches
mutants             pass        86.7% of 30, 95% of 20 in control
gatesim, equiv, rtl pass        final netlist, scan held at 0
structure, size     pass        36,373 cells, buffers and ties aside
crossings           pass        9 entries
placement, macros   pass
grid, ir            pass        worst static drop 0.19% (VDD), 0.13% (VSS)
power               pass        58.6 mW on the workload run
corners, sdc        pass
parasitics          pass
constrained         pass
exceptions, goals   pass
slack               open        setup -2.722 ns slow (99 endpoints); hold
                                -0.411 ns fast, -0.434 ns typical (878 and
                                564 endpoints)
clocks              open        clock-pin slew 441 ps typical on 35 pins
                                (limit 150); port skew 0.955 ns slow on 2 of
                                363 registers
electrical          open        42 slew and 75 capacitance misses, slow
routing             open        3 router faults (Metal2 short of _20871_ and
                                net3039 twice, Metal5 short of net3541 and
                                u_packer.open_time[3]); 4 shorts in the trace
antenna             open        335 nets
lvs                 open        3 shorts
drc                 open        M2.a 2, M2.b 1
record              written     runs/signoff.csv
=================== =========== ==============================================

Against the 8-pass trial route of run route-7: router faults 10,184 to 3,
LVS shorts 49 to 3, DRC markers 49,322 to 3. The minimum-area markers (M2.d
38,871, M3.d 7,976, M4.d 2,370) are gone because the final stage writes the
database and the DEF before it extracts; in route-7 the ECO stage, with no
round, had extracted in the session that wrote its database, and OpenRCX
drops the router's minimum-area patches (the RECT parts of a route) from
every net that it extracts: that database had none of the 89,148 patches of
its input, and a copy extracted in a test kept none. The ECO stage now
extracts in a session of its own.

Two of the shorts, and all three DRC markers, lie at the south edge beside
the `reg_wdata` pins: VSS with `reg_wdata[0]` and `reg_wdata[7]` at
(1835.6, 0.05) and (1836.5, 0.05) um, M2.a at (1835.59, 0.07) and M2.b at
(1689.47, 0.10). Each lies where a south pin meets the grid's via stack
from the Metal1 rail at the die edge up to a TopMetal1 strap (centres at
1837.5 and 1687.5 um, 4 um wide), whose Metal2 covers y -0.145 to 0.145 um
under the pin. The pin placement now keeps clear of the straps (commit
d70a859); that floorplan has not yet been routed.

The setup misses are the route-7 paths: `u_prefetch_cpu_rd.head_select`
through a `sg13g2_nor2_1` that drives a single load over 353 fF (4.49 ns of
slew) into the packer's `reserved` registers. The hold misses are FIFO read
data and scan paths into the prefetch slots, whose clock arrives 0.6 to
0.7 ns later at the fast corner. The clock-pin slew misses are leaves of the
settings, status and `clk_reg` trees that span several hundred um (one
settings leaf 267 x 759 um).

The project's own checks on this layout: the scan shift simulation of the
final netlist passes on all eight chains (9,914 flops); TopMetal2 spacing
passes (23 shapes, none wider than 5 um); the clock-tree check fails on the
`cpu` read FIFO, whose clock leads by 0.280 ns slow and -0.055 ns fast
(limits 0.3 and 0.1 ns), while the other macros lead by 0.45 to 1.05 ns
slow and 0.23 to 0.45 ns fast, and every ECO gate keeps 13 or more free sink
slots.

Timing ECO (route-8e)
---------------------

Extracted in a session of its own (typical rules), the routed block had
`clk_core` setup -1.881 ns (49 endpoints) and hold -0.470 ns at the fast
corner (922 endpoints), as in run route-7: the eight-pass route had not been
the cause of its setup misses. The round then:

- moved the clock buffer of the `cpu` read FIFO next to the driver of its
  tree net (lead 0.280 ns slow, -0.055 ns fast before);
- repaired the antennas of 335 nets with 491 diodes on the routed wires;
- split 31 clock leaves whose clock pins saw over 0.12 ns of slew at the
  slow corner, with 84 buffers;
- repaired 247 slew, 25 fanout and 12 capacitance misses (105 cells resized,
  96 buffers), setup on 54 endpoints (13 resized, 3 buffers; +0.107 ns
  estimated after it) and hold on 1,217 endpoints (493 hold buffers);
- legalized the 1,569 new and resized cells with the others locked, which
  moved them by 72 um on average and up to 381 um and added 4% (168 mm) to
  the placed wire length, and took the wires off 3,533 touched nets;
- routed the block globally again, which ended with congestion (GRT-0115;
  the stage sets none of the route stage's layer adjustments).

Router faults after each pass of the ECO's detailed route, which started
at 11:28 and reached pass 17 at 13:28:

    29,466  4,209  3,811  828  641  613  602  529  510  483  327  288
    235  194  163  159  114  158

From pass 11 on, most of each pass ran on one or two threads for a few
hard places; pass 18 had run for over 15 minutes on one thread at 13:44.
The round had not finished when this record was committed; none of its
results is claimed. The long legalization moves and the congested global
route are the first leads for the next round; neither was read further.
