route-10: release build of commits d66433b and 3208d99 from a clean clone, with probes of its global route
==========================================================================================================

`make signoff THREADS=12` in a fresh clone of commit d66433b, with an empty
build folder, started at 15:14. Commit 3208d99 (no timing ECO round by
default) was pulled into the clone while the detailed route ran; it changes
only the ECO stage's default and documents, so every stage before the ECO
stage has the same inputs at both commits, and the content digests rebuild
none of them.

New in this build against run route-9 (commit 6c570d0):

- every stage estimates wires with the resistance and capacitance per layer
  fitted to the extraction of run route-8a (flow/layer_rc.tcl): Metal5
  0.199 fF/um where the kit platform's values have 0.086;
- antenna diodes at global route, before the detailed route;
- far clock leaves split at the tree stage;
- scan chain ends on flops with no clock gate in front.

Synthesis to global placement gave the same placement as route-9 (global
placement does not read the wire model). Placement repair ended at setup
+0.287 ns and hold -0.246 ns (route-9: +0.219 and -0.247).

Clock tree
----------

The tree split 32 clock leaves with 78 buffers. The SRAM clock leads were
0.53 to 1.39 ns slow and 0.17 to 0.61 ns fast; the `cpu` FIFOs' buffers
moved to an earlier tree net (from 0.481 and 0.463 ns slow). After the
tree's repair: setup -0.251 ns (4 endpoints), hold +0.027 ns.

Global route
------------

=========================== =========== =========== ==============
stage                       setup (ns)  hold (ns)   endpoints
=========================== =========== =========== ==============
first global route          -5.034      -0.548      510 / 396
repair round 1              -4.453      -0.301      113 / 149
repair round 2              -10.887     -0.369      114 / 208
after antenna repair        -5.632      -0.341      102 / 201
=========================== =========== =========== ==============

Overflow 0 on every layer after each route; 5.91 m of wire at the end.
Round 1 repaired 266 slew and 19 capacitance misses (284 buffers, 149
resized) and setup to -1.632 ns estimated before the block was routed
again. Antenna repair found 404 nets and left none after three iterations
(304 diodes).

The worst paths after each route are those of run route-8a: from the
`cpu` prefetch buffers' head select through the prefetch strip into the
packer, and from the prefetch buffers into the packer's frame-buffer write
data, each through one to three small cells that drive a net routed far
beyond its pin span (a `sg13g2_nand4_1` with 5.37 ns of delay, a
`sg13g2_o21ai_1` with 4.95 ns). Every full route of the block moves these
detours to other nets, so that a repair round can end worse than the round
before.

Global route probes (route-10g)
-------------------------------

scripts/global_route_probe.tcl routed the tree database of this build once
more at 3 threads, with the route stage's layers, adjustments and case
analysis, and no repair:

=========================== ============= ============= ================
congestion iterations       0             50 (the flow)
=========================== ============= ============= ================
vertical overflow           10,412        0
signal wire                 3.62 m        4.03 m
nets over twice their span  0             308 (excess 335 mm)
and 300 um
setup, slow corner          -0.909 ns     -5.034 ns
setup TNS                   -43.6 ns      -213.7 ns
=========================== ============= ============= ================

With 50 iterations the probe read the figures of the build's own first
route at 12 threads. Without the congestion iterations the route overflows
only in the vertical layers, Metal2 and Metal4: 9,753 of the 10,403
overflows in the report are on gcells over an SRAM, where Metal2 and Metal4
are blocked and Metal5 runs horizontally, so no vertical track exists; of
the other 650, 64% lie in x 1,300 to 1,500 um, y 500 to 600 um, the
prefetch strip beside the south-west corner of the lower frame buffer. The
iterations clear the overflow by taking such nets round the ends of the
685 um wide macros. Among the 308 nets so detoured, 90 are logic nets and
the rest mostly settings between the register block south of the frame
buffers and their copies in the capture regions or the packer
(`hold_filter_limit` 44, `hold_filter_base` 37, `status_frame_count` 32,
`mac_source` 18, `hold_time_interval` 16).

The router can favour the nets of worst slack in its congestion
iterations (`-critical_nets_percentage`, with slacks estimated from
placement). Two probes with 50 iterations: 30% of the nets gave setup
-3.450 ns (TNS -208.5 ns) and 100% gave -6.211 ns (TNS -615.1 ns), with
the same 308 to 309 detoured nets; at 30% the worst path still ran through
a `sg13g2_nand4_1` driving 419 fF. The setting was not adopted: its effect
changes sign with its value, and it does not reduce the detours.

Incremental routing during repair was tried once on the same tree (a
copy of route.tcl at 3 threads, with 10% critical-net preference, which
left the first route unchanged at -5.034 ns): repair between
`global_route -start_incremental` and `-end_incremental`, so that only the
nets that the repair changed are routed again. The incremental route took
23 s, and round 1 ended at setup -6.968 ns and hold -0.282 ns (138 and 164
endpoints), where the flow's full reroute gave -4.453 ns: the new buffers'
nets were routed last, round the detours already taken. Not adopted.

The setup misses at global route therefore come from the floorplan, not
from the wire model or the repair: every net whose pins lie on both sides
of an SRAM row must pass the macros' ends, and the prefetch strip, the
only vertical passage west of the frame buffers, is where the packer's
paths from the prefetch buffers run. The requirements keep signals on
Metal1 to Metal5, so no layer crosses the macros vertically.

Detailed route
--------------

Router faults after each pass, at 12 threads, from 15:55:

    45,598  27,133  26,048  7,237  5,264  4,338  3,820  3,252  3,106
    2,146  1,288  1,153  950  738  582  553  508  1,371

Passes 0 to 8 took 6 to 9 minutes each, with all threads busy; from pass 9
on, each pass spent most of its time on a few hard places on two or three
threads (pass 10: 20 minutes, pass 15: about 25). Run route-8, on the global
route of run route-6, had 373 faults after its pass 9 and ended at 3 after
24 passes in 1 h 34 min. Pass 17 raised the count to 1,371. At 20:33 the
route was in its pass 18 of 24, so
`make signoff` did not reach the ECO stage, the final views or `signoff` in
this session, and none of those results exists for this build. The router
wrote no report of its hard places before its end; the detailed-route stage
now writes one after every pass (`-drc_report_iter_step 1`).
