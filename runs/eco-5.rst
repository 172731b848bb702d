eco-5: the ECO's repairs with the base's extracted parasitics (trial)
=====================================================================

The functional ECO stage (`flow/eco_functional.tcl`) run by hand at 4
threads on route-19's routed base, with the synthesized ECO netlist of that
run, and with `read_base_parasitics` (flow/eco_patch.tcl) before the repairs
on placement estimates and on global routes: every net that the ECO had not
touched took its parasitics from the base's SPEF, and only the touched nets
were estimated. The stage is in the repository behind ECO_BASE_PARASITICS=1
and is off by default. The run was stopped in its second extracted round.

The same base with the default stage (route-19's own `make signoff`, which
reached the ECO revision before it was stopped) and route-19e's base with
the default stage are given beside it.

===================================== ============ ============ ============
setup, slow corner                    route-19     eco-5        route-19e
                                      (default)    (base SPEF)  (default)
===================================== ============ ============ ============
repair on placement estimates         +0.402 ns    -0.010 ns    +0.402 ns
repair on global routes               +0.813 ns    -0.094 ns    +0.774 ns
extracted, round 0                    -0.123 ns    -0.122 ns    -0.180 ns
repair on extracted parasitics        -0.095 ns    +0.123 ns    +0.056 ns
extracted, round 1                    -0.122 ns    -0.124 ns    -0.126 ns
extracted, round 2                    -0.122 ns    (stopped)    -0.108 ns
cells added / resized                 120 / 3      130 / 4      see route-19e
===================================== ============ ============ ============

With the base's parasitics the early repairs saw the miss that extraction
shows (-0.094 ns against -0.122 ns) where the default estimate read
+0.8 ns, but they could not mend it: the repairs may buffer and size only
on the nets that the ECO touched, and the path, `u_packer.marked[13]` to
`u_packer.buffer_length_0[7]`, is the base's packer path of +0.149 ns
(through the ten-gate ripple of `marked_done_after` and a four-buffer wire
round frame buffer 0) with the idle-close term's six gates and a
five-buffer select tree added. Every resizing on extracted parasitics read
+0.03 to +0.12 ns and came back at -0.11 to -0.13 ns once rerouted.
