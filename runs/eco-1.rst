eco-1: functional ECO on route-16
=================================

`make eco-layout THREADS=4` on a copy of route-16's routed block (commit
cb98bae), followed by `signoff run signoff/btu_eco.toml --record -j 4`. It
was the first run of the stage with the repair on global routes and with the
replaced logic left in place. The patch changed 28 points and added the
nine new flops, 84 cells and 45 rewired pins, and left 11 outputs of the
replaced logic without a load. The repair on placement estimates added 3
buffers, the repair on global routes 10 more, and two antenna rounds 13
diodes, 110 cells in all. 183 nets were rerouted. The three detailed routes
took 11, 16 and 5 minutes and the whole stage 60 minutes. Extraction then
gave setup +0.141 ns and hold +0.050 ns, so no repair round on extracted
parasitics ran.

Sign-off passed frozen (nine exceptions, the new flops), equiv, placement,
routing, LVS, DRC, slack and the ECO's own checks (eco-layout-bad,
eco-verify-bad, check-scan-eco, check-scan-eco-bad). It failed on three
items that the layout caused:

    fail slew/func/typ_1p20V_25C: 668.04 ps (at most 150), u_config.idle_close_reg/CLK
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_packer.frame_count[16]_reg/Q 357.8 fF (at most 300)
    fail nets: 122 nets break an antenna rule

The core copy of `CONTROL.IDLE_CLOSE` had been placed at the packer
registers that read it, 1,100 um from the only leaves of its clock gate,
the settings gate in the register block. Six of the antenna nets and the
net of `frame_count[16]` are base nets that the ECO did not touch. The
detailed router moved their wires while it routed the ECO's nets beside
them, and the antenna rounds looked only at rerouted nets. Route-16 itself
has 118 antenna nets.

The stage now places each new flop at the sinks of the leaf that it joins,
treats an antenna fault that the base layout lacks like one on a rerouted
net, and always runs a repair round on the extracted parasitics, in which
the nets whose wires the router moved are free too. Sign-off's gatesim
failed on the synthesized and the final netlist alike (the bench's idle
close and reset runs), so that failure does not come from the layout.

=================== ============ ============
                    route-16     eco-1
=================== ============ ============
setup, slow (ns)    +0.331       +0.141
hold, fast (ns)     +0.051       +0.051
clock-pin slew      pass         668 ps
antenna nets        118          122
router faults       5            0 (routing check)
=================== ============ ============
