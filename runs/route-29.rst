route-29: the repaired RTL with spare cells, not signed off
===========================================================

`make gds THREADS=8` in a clean clone of commit f25149c (the three RTL
repairs on the base with spare cells and the prefetch count rule of commit
ad7d762), started 23:35 UTC on 2026-12-29, from an empty build folder.
It exited with status 0 after 4 h 31 min (16,273 s). Two CI dry runs
(`make test` at 8 threads, 879 s and 1,307 s) shared the machine's 15 cores
with it during the detailed route. The clone was then brought to commit
2e26a1b, which changes no input of the base stages (RTL, constraints and
flow are those of f25149c, so every stage digest held), and
`make signoff THREADS=8` ran the three lanes on the same build from 04:06
to 04:40 UTC (34 min, the ECO lane ending early on its failure).

It is the first complete build with spare cells, and its figures set out
their cost. It is not signed off: `btu` fails `signoff` on one pin over its
capacitance limit, the floorplan check fails on one prefetch cell, and the
functional ECO stopped before its patch.

Flow estimates
--------------

Slow-corner setup and fast-corner hold of `clk_core`, from the flow's
reports, against route-28 (release 1.1):

============================== ========= ========= ========= =========
stage                          route-28            route-29
------------------------------ ------------------- -------------------
\                              setup ns  hold ns   setup ns  hold ns
============================== ========= ========= ========= =========
placement                      +0.411    -0.260    +0.420    -0.261
tree                           -0.182    +0.100    -0.065    +0.100
first global route             -1.568    -0.039    -3.224    -0.045
global route after repair      -0.012    +0.098    -0.229    +0.086
routed, extracted              +0.351    -0.004    -0.316    +0.070
after the timing ECO round     +0.268    +0.059    +0.007    +0.070
============================== ========= ========= ========= =========

At global route after repair the six worst endpoints were the record
words of the `cpu` and `mot` write compressors (`serial_word[63]`, -0.229
ns, through the 32-bit delta borrow chain of nand3 cells). After the ECO
round the worst path is the packer's grant-to-mark loop
(`u_packer.grant[5]` to `u_packer.marked[57]`, +0.007 ns).

The detailed route took 24 passes (3 h 0 min, against 65 min and 14 passes
in route-28) and ended with one short on Metal5 at (1458.5, 1123.4) um.
From the tenth pass on, the faults stood in two spots of the prefetch
region, x 1453 to 1472 um at y 1122 to 1126 um and 1355 to 1402 um, among
the nets of the pending-word counts (`pending_words[0]`, `pending_words[18]`)
that the count rule lays in blocks 48 um wide. The eco stage's reroutes
cleared that short (0 faults after its antenna rounds and after its timing
round). Its timing round repaired two of three register outputs over the
capacitance limit and left `_45039_/Y` at the limit by its own extraction.

Sign-off of `btu`
-----------------

**SIGNOFF FAIL**, 27 checks passed, electrical failed (lock, frozen,
rebuilt, levels, faults and record do not apply):

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _45039_/Y 303.5 fF (at most 300)
    setup/func/slow_1p08V_125C: 0.006722 ns (at least 0), u_packer.grant[5]_reg/Q to u_packer.marked[57]_reg/D
    hold/func/fast_1p32V_m40C: 0.069919 ns (at least 0), u_prefetch_cpu_rd.g_slot[4].word[26]_reg/Q to u_prefetch_cpu_rd.pop_pointer[2]_reg/SCD

======================================== ============= =============
figure (`btu`)                           route-28      route-29
======================================== ============= =============
setup, `func`, slow corner               +0.268 ns     +0.007 ns
hold, fast corner                        +0.059 ns     +0.070 ns
power, workload run, typical corner      54.347 mW     55.133 mW
cell area                                1,015,229 um2 1,033,700 um2
port skew, `clk_core`, slow corner       0.277 ns      0.232 ns
clock-pin slew, typical corner           81.0 ps       83.8 ps
static IR drop, worst rail               0.209%        0.178%
cells after synthesis (`signoff`)        35,498        35,479
pins over a capacitance limit            0             1
DRC markers, router faults, antennas     0, 0, 0       0, 0, 0
======================================== ============= =============

The bench (12 runs, the new cases among them), gatesim on both netlists
from every start, coverage (99.751% of lines, 99.738% of branches),
mutants (26 of 30, 20 of 20 in control), equivalence to the RTL, crossings
(the block reset's synchronizer among them), routing, antennas, DRC and
LVS passed.

Cost of the spares
------------------

scripts/cell_classes.py on the final DEF with the LEF areas and the power
table of `signoff` (workload run, typical corner):

============== ====== ========= ======== ====== ========= ========
class          route-28                  route-29
-------------- ------------------------- -------------------------
\              cells  area um2  mW       cells  area um2  mW
============== ====== ========= ======== ====== ========= ========
spare cells    0      0         0        1,435  18,449    0.383
clock tree     2,712  57,500    14.237   2,768  58,587    14.681
hold buffers   1,399  22,791    0.270    1,031  16,863    0.208
wire repeaters 848    20,036    0.358    1,190  27,851    0.523
repair         4,692  45,066    0.786    4,659  44,045    0.722
flops          9,831  626,226   19.234   9,827  626,037   19.211
clock gates    119    3,671     0.257    119    3,671     0.258
logic          25,473 223,902   1.501    25,533 221,959   1.443
port buffers   482    4,378     0.115    482    4,373     0.115
ties, diodes   1,708  11,659    0        1,737  11,817    0
SRAMs          8                17.589   8                17.589
all                             54.347                    55.133
============== ====== ========= ======== ====== ========= ========

The spares take 1.8% of the cell area and 0.38 mW, most of it in the
clocks of their 82 free-running registers. The tree grew by 56 cells and
0.44 mW to reach them, so the spares cost about 0.8 mW in all. The wire
repeaters grew by 342, round the prefetch and packer regions. The
flops are four fewer: the six compressors' `time_taken` flops left with
the time-record repair, and the block reset's synchronizer added two.

Own checks
----------

Every own check of `btu` and its bad case passed except the floorplan
check, whose "unit places" item found one of 1,596 prefetch cells away
from the prefetch area on the placed base (`u_prefetch_[a-z]+_(rd|wr): 1
of 1596`); its "prefetch counts" item passed, with every count's registers
within a half-perimeter of 80 um. The crossing-reset bench and its bad
case, the ECO lockstep check, check-spares and the scan shift simulation
passed.

The functional ECO
------------------

`make eco-layout` stopped before its patch:

::

    layout against the base: 22304 points, 0 missing, 164 extra, 0 differ in simulation, 0 with another clock
      reg:spare_frame_output_0_sdfrbpq_1_0/D
    FAIL eco patch: the layout does not implement the base netlist

The patch script compared the layout's spare registers, which neither
netlist has, with the base. Commit 5cad4d1 leaves `spare_*` registers out
of the comparison; on route-29's layout listing the script then derived
the patch (85 new cells, 97 s). The ECO layout, its sign-off and the views
of `btu_eco` were not run again, so `btu_eco` has no figures from this
build.

What is open
------------

- One register output at 303.5 fF by `signoff` (300 fF by the eco stage's
  own extraction). The eco stage ran one round by default and handed the
  block on with that net; from commit deccf70 it runs up to two rounds, the
  second only while a net stays over a limit or a slack is negative. Not
  run yet.
- Setup of +0.007 ns leaves no margin; the spares and the count rule's
  blocks cost wire repeaters and a longer route, and the packer's loop
  and the compressors' delta chains are again the worst paths.
- The prefetch count blocks crowd the router; the count rule's block width
  is the first lever to read against the congestion map.
- One prefetch cell outside its area on the placed base.
