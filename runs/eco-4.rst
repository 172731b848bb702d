eco-4: functional ECO on route-17e, with the legalization fix (stopped)
========================================================================

`make eco-layout THREADS=4` on the same copy of route-17e's routed build as
eco-3, with `flow/eco_patch.tcl` of commit 0689b05: a base cell that a
repair sized up and that overlaps any cell that stays locked, ECO cells of
earlier rounds included, goes back to its old size before legalization.

Up to the extracted repair the run repeated eco-3 (91-cell patch, setup
+0.382 ns on placement estimates and +0.586 ns on global routes, 123 cells
added and 4 resized, no antenna fault of the ECO). Then:

================================ ============================================
step                             result
================================ ============================================
extracted, round 0               setup -2.543 ns, hold +0.028 ns
repair on extracted parasitics   setup -0.302 ns (estimate), 130 cells added,
                                 9 resized; legalization passed
reroute, round 1                 32 nets; antenna rounds 3, 1, 0 nets
extracted, round 1               setup -0.742 ns, hold +0.030 ns
repair, round 2                  stopped
================================ ============================================

The second repair stopped the stage:

    [WARNING RSZ-0075] makeBufferedNet failed for driver rebuffer5661/X
    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'eco_cell_111/X' and net 'eco_net_112' at grid (2041200, 1364400):
    found route to 1 pins, expected 2

The rebuffer move builds its trees from the session's global routes, which
the detailed route of round 1 had left behind. Its warnings name
`rebuffer5661` and `_43010_`, cells of the base's own miss from
`u_packer.grant[1]` to `u_packer.reserved[7]`, whose wires the detailed
route had moved, so the repair was free to work on them. Commit 2027cd0
makes the extracted rounds size and swap only. The ECO's setup on this base
(-2.543 ns extracted where the global-route estimate read +0.586 ns) is
dominated by the base's packer paths, which run round frame buffer 0; no
layout, sign-off or views of `btu_eco` came from this run.
