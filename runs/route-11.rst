route-11: frame buffers against the north edge
==============================================

Run route-10g showed that setup at global route was limited by the
floorplan. The frame-buffer pair stood in the middle of the east half,
level with the `dsp` channel, and closed Metal2 and Metal4 over 570 um of
its height, so every north-south net of the east half passed it through the
124.75 um strip west of it or the 70 um strip east of it, and the router's
congestion iterations took 308 nets over twice their span (-0.91 ns before
the iterations, -5.03 ns after, -5.63 ns after repair in run route-10).

The pair now lies flush with the north edge, level with the `mot` FIFO pair,
with its 130 um channel and the packer unchanged. North of it there is
nothing to reach, so no north-south route of the east half has to pass it;
the nets that reach the packer's channel from the south still go round frame
buffer 0 (306 in route-11's global placement, 264 of them by the strip west
of the pair). The prefetch buffers of all
three ports share one region below frame buffer 0, against the column, and
the strip beside the pair is left free of units as the way into the packer's
channel. The register block keeps the south edge in a region 302 um high.
Netlist, outline, FIFO column, pins and every other setting are those of
run route-10.

Two region shapes were built side by side from the same netlist, through
placement, clock tree and global route with its two repair rounds and the
antenna repair (8 and 7 threads):

- route-11: prefetch region 474 x 536 um (49.0% at the floorplan);
- route-11w: prefetch region 810 x 308 um under the whole width of frame
  buffer 0 (48.9%).

========================== ============ ============ ============
stage, `clk_core` setup    route-10     route-11     route-11w
========================== ============ ============ ============
placement repair           +0.287       +0.285       +0.232
after the tree             -0.251       +0.026       -0.218
first global route         -5.034       -2.474       -6.384
repair round 1             -4.453       -0.384       -0.553
repair round 2             -10.887      -0.313       -0.472
after antenna repair       -5.632       -0.313       -0.640
hold after antenna repair  -0.341       +0.008       -0.077
signal wire (m)            5.91         5.42         5.56
overflow                   0            0            0
antenna nets left          0            0            7
========================== ============ ============ ============

The repair rounds now converge, where in route-10 each full reroute moved
the detours to other nets. The three worst paths that the route stage
reports for route-11 after the antenna repair lie inside the capture units:
`u_capture_cpu.timestamp_q[1]` to a history entry's timestamp field, a
carry chain of about 30 cells with no long wire on it (-0.31 ns; 15
endpoints miss in all).

Both trees left the `cpu` read FIFO's SRAM clock short of its lead (0.177 ns
slow in route-11, 0.004 ns in route-11w; limits 0.3 and 0.1 ns). The tree
stage moved the tap buffer from one leaf-level net to another of the same
level, because it compared the new net's arrival at its driver with the old
one's at the buffer input, which includes the wire between them. The stage
now compares both at the drivers and does not take a net twice for one
macro (flow/cts.tcl); run route-12 is the first with the fix.

Layer adjustments (route-11a)
-----------------------------

scripts/global_route_probe.tcl routed the tree of route-11 once with 50
congestion iterations and the adjustments 0.45 on Metal2, 0.35 on Metal3 and
0.1 above, in place of 0.2, 0.1 and 0, to see whether less crowded lower
layers would be affordable on this floorplan (4 threads):

========================== ============== ==============
adjustments                0.2, 0.1, 0    0.45, 0.35, 0.1
========================== ============== ==============
overflow                   0              0
signal wire (m)            5.40           5.76
setup, first global route  -2.474 ns      -5.574 ns
setup TNS                  -133.8 ns      -914.8 ns
========================== ============== ==============

Not adopted: the extra 6.7% of wire is detours that reach the timing.

Route-11w went on into a detailed route at 7 threads as a measure of how
fast the new floorplan routes; its record is below once it ends.
