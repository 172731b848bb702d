route-6: clock nets on Metal4 and Metal5
==========================================

The tree of run route-5b (flow of commit f0e4433 with the repair slew at
1.5 ns, 6 threads up to the tree), routed with the global-route stage of
commit 92976ce at 6 threads: clock nets on Metal4 and Metal5, signals on
Metal2 to Metal5.

Global route
------------

==================================== ============ ============
figure                               route-5b     route-6
==================================== ============ ============
setup, first global route (ns)       -2.071       -1.401
  endpoints                          222          209
hold, first global route (ns)        -0.108       -0.031
setup after round 1 (ns)             -1.561       -0.689
hold after round 1 (ns)              -0.078       -0.158
setup after round 2 (ns)             -0.788       -0.229
  endpoints                          55           28
hold after round 2 (ns)              -0.456       -0.365
  endpoints                          94           674
overflow                             0            0
wire after round 2 (um)              5,491,922    5,437,188
==================================== ============ ============

In route-5b the hold misses were scan and pointer paths inside the `cpu`
FIFO channel, where a clock leaf routed around the channel on Metal2 and
Metal3 arrived 0.78 ns after its neighbour. In route-6 they are the 674
paths from the FIFOs' read-data registers to the prefetch slots, whose
clock arrived 0.67 ns later at the fast corner after the last reroute; hold
repair had cleared them on the routes of the round before. Every round
reroutes the clock nets with the rest, so the clock arrivals that a repair
round works against are not those of the next route.

Detailed route
--------------

The repaired global route, at 8 threads, 24 passes (flow of commit
92976ce). The router's violations after each pass:

    37,939  20,148  18,868  3,578  1,890  1,415  1,070  889  773  373  303
    226  116  69  61  56  56  57  22  22  22  3  3  3  3

The 25 passes took 1 h 32 min (5 h 1 min of processor time); the first four
are 29 of those minutes, and from the eighth on each took 2 to 4 minutes on
about two cores. The antenna check then found 335 nets (350 pins) over
their ratio, and the antenna repair stopped the run: the legalizer could not
place its diodes, because the fill inserted before the detailed route held
every free site (DPL-0036). The run wrote no database after the route. The
detailed-route stage now saves the routed block before antenna repair, and
takes the fill out for each repair round and puts it back before the
router mends the nets.
