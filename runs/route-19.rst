route-19: packer mark path, port-register balance, pin-register inset
=====================================================================

`make signoff THREADS=8` in a fresh clone of commit 320d22b, with an empty
build folder. The clone was advanced to commit 0689b05 and then 2027cd0
while the detailed route ran; those commits change `flow/eco_patch.tcl`
(the functional ECO's stage, which runs after the base sign-off) and
documents only, so no stage of the base layout saw them.

Three changes against route-17e, each at the cause that route-17e's reports
showed:

- RTL: the packer's flush mark takes the pending count less one from the
  pending count alone, and the pop only selects it (specification, "RTL
  freeze"). In route-17e the grant register reached `marked[59]` through the
  ten-bit borrow chain, which the region vote had put in the prefetch region
  south of frame buffer 0, between the packer's registers north of it, with
  a 322 fF wire round the macro (-1.076 ns).
- Tree stage: the port registers are measured and an early branch is
  delayed until every port register is within 0.15 ns of the mean on
  placement estimates.
- Global placement: a register at a macro's end pin stays 20 um inside the
  macro's span.

================================ ============================================
stage                            result
================================ ============================================
synthesis                        35,506 cells (route-17e: 35,779)
placement                        setup +0.386 ns (clk_core), hold repaired
                                 later
tree                             port registers of clk_core: 108 early
                                 against 0.15 ns, then 12, then none after 2
                                 buffers; worst 0.249 ns (1 late, not moved);
                                 SRAM clock leads 0.628 to 0.948 ns slow,
                                 0.240 ns or more fast; setup -0.023 ns
global route, repair round 1     setup -0.928 ns (one clk_mac path), hold
                                 -0.064 ns
global route, repair round 2     setup -0.143 ns, hold +0.057 ns
antenna repair at global route   358 + 56 + 13 jumpers, 320 + 55 + 9 diodes;
                                 setup -0.143 ns (route-17: -0.402 ns)
detailed route                   clean after 14 passes, 54 minutes
eco stage, diode rounds          105, 6, 2 nets; 1 net still over the ratio;
                                 119 diodes
extracted, after the diodes      setup +0.149 ns, hold +0.053 ns, no macro
                                 input over its slew limit; no timing round
================================ ============================================

Placed cells: synthesis 35,423, ties 1,302, repair 5,778, hold buffers
2,309, clock tree 3,120, port buffers 482, diodes 503; 48,917 in all
(`scripts/cell_classes.py` on the final DEF).

Sign-off with the clone's pending list (rows for slack, clocks and the
floorplan check, from route-17e): SIGNOFF FAIL, 25 checks passed. Slack and
clocks failed only because nothing failed under their pending rows any
more; antenna failed on one net:

    fail nets: 1 nets break an antenna rule: payload_limit[0] on Metal2 at
    u_config.payload_limit[1]_reg/SCD (ratio 400.97, at most 200.00)

=============== ================================================================
check           result
=============== ================================================================
slack           setup +0.149 ns slow (u_packer.marked[13] to
                u_packer.buffer_length_1[3]), +2.090 typical, +3.044 fast;
                hold +0.053 ns fast, +0.104 typical, +0.166 slow; shift met
clocks          port skew 0.400 ns for `clk_core` slow (limit 0.5), the late
                side (u_packer.u_sync_mac.first_stage[3]); clock-pin slew
                71.8 ps worst (route-17e: 130.7 ps)
antenna         1 net, the scan input above
routing, LVS    clean; 0 router violations
DRC             0 markers
electrical      no pin over its limits
IR drop, power  0.202% worst; 61.5 mW on the workload run
function        bench, gate simulation, equivalence, mutants (86.7%, 100% in
                control) and coverage (99.75% of lines, 99.74% of branches)
=============== ================================================================

Own checks: all pass, `check-floorplan` among them.

The antenna net: the scan input of `u_config.payload_limit[1]` joined a
453 um Metal2 trunk of its net (from the driver at y 289 um to the repeater
`wire3078` at y 747 um), and the three diodes of the three rounds joined
that trunk through Metal3 only, so the ratio went from 355 to 401. Commit
04d3ae8 gives such a pin a buffer of its own in the last round; run
route-19e is the eco stage again with it.
