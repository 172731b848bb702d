route-9: release build of commit 6c570d0 from a clean clone, through global route
==================================================================================

`make route THREADS=8` in a fresh clone of commit 6c570d0 (the pin placement
that keeps the south pins clear of the grid's via stacks), with an empty
build folder. Synthesis to the repaired global route took 21 minutes
(14:03 to 14:24).

At the tree the SRAM clock leads were 0.52 to 1.45 ns slow and 0.28 to
0.65 ns fast; the frame buffers' clock buffers moved to earlier tree nets
(frame buffer 0 twice, from 0.429 ns slow and 0.096 ns fast).

Global route, overflow 0 on every layer, 5.47 m of wire, 61% utilization:

=================== =========== =========== ===========
stage               setup (ns)  hold (ns)   endpoints
=================== =========== =========== ===========
first global route  -2.106      -0.097      215 / 36
repair round 1      -0.671      +0.006
repair round 2      -0.971      -0.115      29 / 93
=================== =========== =========== ===========

The second round, on the reroute of the first, ended worse than the first
in both setup and hold. In run route-6 the same happened because the
reroute moved the clock arrivals; that was not checked here.

The detailed route (24 passes at 8 threads) was running when this record
was committed; the ECO round, the final stage and sign-off have not run on
this build.

route-9d: detailed route of the route-9 global route by the current flow
------------------------------------------------------------------------

To have a layout with the pin placement of commit d70a859 routed while
run route-10 routed, the repaired global route of route-9 was routed again
by the detailed-route stage of commit 9af0ec5 at 10 threads, from 17:56
(the route-9 folder had lost its detailed route at the session stop). Its
global route is that of commit 6c570d0: the kit's wire model, no antenna
diodes. Router faults after each pass:

    39,005  20,595  19,935  4,171  2,490  2,124  1,973  1,714  1,419
    849  543  531  392  268  187  165

Passes took 6 to 20 minutes; at 20:33 it was in its pass 16 of 24, and the
ECO stage (extraction only), the final views and `signoff` had not run.
