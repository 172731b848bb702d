place-6: placement of the RTL that passes the bench
===================================================

Commit 3019861 with the prefetch region split into two (committed next),
`HIST_DEPTH` 2. Synthesis gives 36,483 cells, 9,914 flops and 125 clock
gates; the seven-word prefetch buffers and the next-record view added 1,015
cells and 624 flops. The core is 2196.00 x 1689.66 um at 56.0%, 57% as
placed with the macros.

=================== =========== =========== ============
clock               place-5 WNS place-6 WNS place-6 TNS
=================== =========== =========== ============
clk_core            -0.531      +0.046      0
clk_mac             -0.171      -0.188      -0.962
clk_reg             +9.932      +0.556      0
hold, fast corner   -0.245      -0.244      -46.104
=================== =========== =========== ============

The three 16-bit timestamp counters removed the place-5 misses, and
`clk_core` meets setup at placement. The nine `clk_mac` misses are the
frame buffers' read data into `u_frame_out`'s pin registers (SRAM clock to
output 6.6 ns at the slow corner); the early SRAM clock of the clock-tree
stage is meant to close them. `clk_reg` fell to +0.556 ns on the register
read multiplexer (`u_regs.address_q` to `reg_rdata`), a long path across
the south-east region that is still inside its 20 ns period.

A first try gave the prefetch region a second box north of the frame
buffers. The global placer then counted the whole core as fixed area::

    [INFO GPL-0017] Fixed instances area:       3710493.360 um^2
    [ERROR GPL-0301] Utilization inf % exceeds 100%.

The prefetch buffers of the `mot` port now have a region of their own,
`prefetch_north`, above frame buffer 1 and no wider than it, so the corner
east of it stays free for the cells of no unit. Floorplan check: every item
passes; prefetch 40.0%, prefetch_north 10.7%, west bands 49.5%, 51.8% and
49.8% at the floorplan.

Hold is not repaired before the clock tree (380 fast-corner endpoints).
