eco-2: functional ECO on route-16, flops at their clock leaves
==============================================================

`make eco-layout THREADS=4` on a copy of route-16's routed block (commit
cb98bae), with the changes that followed run eco-1: each new flop is placed
at the sinks of its clock leaf, an antenna fault that the base layout lacks
gets a diode like one on a rerouted net, and a repair round on extracted
parasitics runs after every route. The patch was eco-1's (84 cells, 45
rewired pins, 11 outputs of the replaced logic left without a load). The
repair on global routes added 24 buffers and resized one base buffer
(`fanout2317` to `sg13g2_buf_4`), mostly on the wire from the core copy of
`CONTROL.IDLE_CLOSE`, now in the register block, to the packer.

The first extraction missed setup:

    extracted after round 0: setup -0.178 ns, hold 0.050 ns
    repair on extracted parasitics: setup 0.140 ns, hold 0.050 ns
    round 1: 2 nets to route

The repair round added one buffer, and the second round changed nothing.
One antenna round put one diode on one net. In all, 111 cells were added,
one was resized and none moved, and 196 nets were rerouted. The four
detailed routes took 11, 17, 6 and 6 minutes, the whole stage 69 minutes.
Each route ended with one to three shorts on Metal5 between
`u_compressor_dsp_rd.serial_word[25]` and `tie_high_689_net` over the dsp
read FIFO, route-16's own fault, which the router moves but does not clear.

`signoff run signoff/btu_eco.toml --only
frozen,equiv,slack,clocks,electrical,antenna,routing,structure -j 4` passed
structure, equiv, frozen (the nine new flops as exceptions), clocks and
slack at every corner and mode, worst setup +0.140 ns from `u_packer.idle_count[0]`
to `u_packer.buffer_length_0[6]` and worst hold +0.0505 ns at the fast
corner. Electrical failed only on route-16's five SRAM input pins, and the
antenna check on route-16's own 118 nets, none of them new. The routing
check found one short, route-16's, where route-16 had five:

    fail shorts: 1 shorts: tie_high_689_net to u_compressor_dsp_rd.serial_word[25] on Metal5 at 982.040 780.780 um

The ECO's own checks passed (eco-layout-bad, eco-verify-bad, check-scan-eco,
check-scan-eco-bad). The other sign-off checks (DRC, LVS, gatesim, power,
IR drop and the rest) were not run on this layout. On eco-1 they passed,
except gatesim, which fails on the synthesized netlist of the revision as
well.

=================== ============ ============ ============
                    route-16     eco-1        eco-2
=================== ============ ============ ============
cells added         n/a          110          111
nets rerouted       n/a          183          196
setup, slow (ns)    +0.331       +0.141       +0.140
hold, fast (ns)     +0.051       +0.051       +0.051
clock-pin slew      pass         668 ps       pass
antenna nets        118          122          118
=================== ============ ============ ============
