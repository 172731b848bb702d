route-17: Metal5 off the pin edges, hold loops at the pins, diodes on routed wires
===================================================================================

`make signoff THREADS=8` in a fresh clone of commit 0b16556, started at
10:37: route-16's flow with a Metal5 routing obstruction 12 um deep over
each macro's pin edge, the two-deep hold loops of the SRAM pin registers
moved to the pins with their registers and the registers that drive macro
inputs at two-drive (commit 4656ab0), the compressor's fix CR-3, and one
diode per faulty gate on the routed wires in the eco stage. Through the
detailed route the run used commit 0b16556. An accidental restart at 12:30
rewrote the global route's log, and the eco stage and everything after it
ran at commit 787e341 with the route stage's script of 0b16556, whose
stages before the eco stage have the same inputs.

Global placement moved 672 pin registers, 485 hold-loop gates with them,
and upsized 366 registers.

========================== =========== =========== ==========
stage                      setup (ns)  hold (ns)   endpoints
========================== =========== =========== ==========
placement repair           +0.373      -0.260      0 / 390
after the tree             -0.526      +0.098      2 / 0
first global route         -1.804      +0.015      161 / 0
repair round 1             -0.038      +0.052      4 / 0
repair round 2             +0.098      +0.056      0 / 0
after antenna repair       -0.402      +0.059      2 / 0
eco stage, extracted       -0.850      +0.020      3 / 0
========================== =========== =========== ==========

The antenna repair at global route inserted 349 jumpers and 46 diodes, and
left the packer's path from `u_packer.state[1]` to `u_packer.marked[59]` at
-0.402 ns, where the second repair round had left +0.098 ns. Nothing
repairs timing after it. Run route-18 tried two ways to do so, and both
stopped.

The detailed route ended clean after 14 passes (56 min):

    36,147  19,109  17,492  1,302  592  431  191  165  162  116  34  32  32  0

The routed antennas then took three diode rounds: 101 nets (107 gates) over
the ratio, then 10, then 2, and 1 after the last (`mac_destination[34]`,
ratio 550 at the scan input of `u_config.mac_destination[35]`), with 119
diodes and a clean detailed route after each round. The diode of the
second round on a hold buffer's input joined the net away from the Metal2
island that broke the rule, and the ratio rose from 294.5 to 312.5.

Placed cells: synthesis 35,704, ties 1,302, repair 5,637, hold buffers
1,903, clock tree 3,175, port buffers 482, diodes 455; 48,658 in all.

Sign-off of the layout (SIGNOFF FAIL):

=============== ================================================================
check           result
=============== ================================================================
routing, LVS    pass; both fail only on their pending rows, which the run
                leaves empty
slack           setup -0.850 ns at the slow corner, 3 of 20,197 endpoints,
                `u_packer.grant[5]` to `u_packer.marked[59]`; hold met
clocks          port skew 0.628 ns for `clk_core` at the slow corner (limit
                0.5 ns in `func`, 0.6 in `shift`), 54 of 363 port registers
                over, earliest `u_capture_cpu.g_channel[1].address_id_q[0]`
                at 2.526 ns against a mean of 3.154 ns
electrical      1 pin: `B_MEN` of frame buffer 1 at 0.647 ns (limit
                0.595 ns), on a read-enable register at the pin whose net
                also reaches an or2 of the frame output 400 um away; no FIFO
                pin over
antenna         1 net (above)
function        bench, gate simulation, equivalence, mutants, coverage pass
IR drop, power  pass
=============== ================================================================

The port skew comes from the tree. The cpu capture unit's channel 1 has
one balancing buffer above its clock gate (`delaybuf_107_clk_core`), where
route-16's tree had eleven, so its 54 port registers take the clock 0.63 ns
ahead of the mean. The tree stage has no check of the port registers'
spread, and route-16 read 0.488 ns.

The SRAM pins of the dsp and cpu FIFOs, over their slew limit in route-16,
all pass. The five Metal5 shorts are gone.
