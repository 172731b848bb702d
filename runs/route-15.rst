route-15: halved delta subtraction, tighter abc target, pin-register cones (stopped)
===================================================================================

`make signoff THREADS=8` in a fresh clone of commit 2c4570b: route-14's flow
with the compressors' delta subtracted in two 16-bit halves, abc mapping
against 35% of the `clk_core` period in place of 60%, each SRAM pin register
taking the single-fanout gates of its data cone (three levels) to its pin,
and a register on both frame buffers placed midway (design review, CR-1 and
CR-2). Synthesis gave 35,899 cells, against 35,643.

========================== =========== =========== ===========
stage                      route-14    route-15    endpoints
========================== =========== =========== ===========
placement repair           +0.378      +0.327      0 / 0
after the tree             +0.052      -0.904      0 / 4
first global route         -1.354      -6.014      230 / 209
repair round 1             -0.409      -2.013      14 / 23
========================== =========== =========== ===========

After the tree the worst paths ran from `u_packer.grant` into the flush
marks; at the first global route from `u_fifo_mot_rd.published_pointer` to
`u_prefetch_mot_rd.pending_words`, through small cells that drove wires of
1.5 to 3.8 ns, with logic of one counter split between the `mot` channel
and the prefetch region. The global route needed extra passes to remove
overflow and used 5.83 m of wire against 5.46 m. The run was stopped in
its second repair round, and all four changes were withdrawn (commit
cb98bae); which of them caused the loss was not isolated.
