route-17e: eco stage with the timing round, on route-17's routed block
=======================================================================

`make signoff THREADS=8` in a fresh clone of commit c3db155, whose build
folder held route-17's stages through the detailed route (their inputs are
the same at both commits). The eco stage ran the routed-antenna diode
rounds, with the second and later rounds rerouting the nets still over the
ratio, and then one timing round, because setup missed and one macro input
was over its slew limit. The stage took 95 minutes on a machine shared
with another run.

============================== ==================================================
step                           result
============================== ==================================================
diode rounds                   101 nets (107 gates), then 10, then 1; none after
                               the third round; 118 diodes
extracted, before the round    setup -0.852 ns, hold +0.020 ns, `B_MEN` of frame
                               buffer 1 over its slew limit
slew repair on that net alone  1 buffer
setup repair, sizeup and swap  4 cells sized up, 4 pin swaps, 7 endpoints;
                               estimate +0.245 ns
reroute                        19 nets, detailed route clean, 2 nets (4 gates)
                               over the antenna ratio, none after one more round
extracted, after the round     setup -1.076 ns (5 endpoints), hold +0.020 ns, no
                               macro input over its slew limit
============================== ==================================================

The round made setup worse, as the buffering rounds of route-12e, route-12x
and route-14e did. The worst path is still `u_packer.grant[5]` to
`u_packer.marked[59]`. Its stages are dominated by wire: the resized
`_26176_` (inv_2 to inv_4) loads `fanout1624`, which went from 0.50 to
0.60 ns, and its own delay rose from 0.64 to 0.79 ns, and the rerouted
output of `_51161_` went from 0.33 to 0.57 ns. The resizer's estimate for
the nets it edits is a placement estimate, which the routed wires exceed.
The cause of the miss is the placement of the packer's grant-to-mark chain
(fourteen gates with 0.3 to 0.9 ns stages) and the antenna repair at global
route, which nothing repairs after (route-17 and route-18).

Placed cells: synthesis 35,704, ties 1,302, repair 5,638, hold buffers
1,903, clock tree 3,175, port buffers 482, diodes 458; 48,662 in all.

Sign-off of the layout, run again with the pending list of commit c6dc69d
(the first run, with the clone's list of route-16's rows, failed routing,
LVS, antenna and electrical only on those stale rows): SIGNOFF OPEN, 26
checks passed, slack and clocks open.

=============== ================================================================
check           result
=============== ================================================================
slack           setup -1.076 ns at the slow corner (5 endpoints), +2.15
                typical, +3.05 fast; hold +0.020 ns fast, +0.058 typical,
                +0.064 slow; shift met at every corner
clocks          port skew 0.628 ns for `clk_core` at the slow corner, 54 of
                363 port registers; worst clock-pin slew 130.7 ps
routing, LVS    clean; 0 router violations
DRC             0 markers
antenna         no net over the ratio
electrical      no pin over its limits
IR drop, power  0.215% worst; 61.6 mW on the workload run
function        bench, gate simulation, equivalence, mutants (86.7%, 100% in
                control) and coverage (99.75% of lines, 99.73% of branches)
=============== ================================================================

Own checks: every one passes except `check-floorplan`, which finds
`u_fifo_mot_rd.read_data[0]` 4.5 um west of the FIFO column. The SRAM
clocks lead by 0.531 ns or more at the slow corner and 0.194 ns at the fast
one.
