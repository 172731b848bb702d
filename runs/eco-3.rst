eco-3: functional ECO on route-17e (stopped)
============================================

`make eco-layout THREADS=4` at commit ee274c7 on a copy of route-17e's
routed build. The patch proved 22,330 of 22,330 points and added 91 cells.
The repair on placement estimates gave setup +0.382 ns, and on global
routes +0.586 ns (hold is not repaired there). 197 nets were routed, then
51 more after the repair, and three antenna rounds left no fault of the
ECO. 123 cells were added and 4 resized at that point, none moved.

The repair on extracted parasitics then saw 39 endpoints over its margin,
the base's own misses on the packer's grant-to-mark chain among them
(route-17e reads -1.076 ns), left setup at -0.302 ns, and the legalization
that follows stopped the stage:

    [WARNING DPL-0005] Overlap check failed (1).
     eco_cell_45 (sg13g2_nor3_1) overlaps _43025_ (sg13g2_nor2_2)
    [ERROR DPL-0033] detailed placement checks failed.

`_43025_` is a base cell that the repair sized up beside a new cell; the
script restores a sized-up base cell's old size only where it overlaps a
locked neighbour, and the new cell was not locked. No layout, sign-off or
views of `btu_eco` came from this run.
