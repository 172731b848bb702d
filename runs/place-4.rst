place-4: abc with a delay target
================================

Commit 4a37c6d with the synthesis script's `map {D}` fix (committed next),
`HIST_DEPTH` 2. Synthesis gives 35,616 cells (34,682 without the delay
target, 2.7% more), placement 57% of the core with the macros.

=================== =========== =========== ============
clock               place-3 WNS place-4 WNS place-4 TNS
=================== =========== =========== ============
clk_core            -3.929      -0.294      -2.258
clk_mac             -0.183      -0.174      -1.225
clk_reg             +8.307      +9.916      0
hold, fast corner   -0.248      -0.248      -46.420
=================== =========== =========== ============

Setup at placement is within 5% of each period (-0.43 ns on `clk_core`,
-0.40 ns on `clk_mac`). The 17 failing `clk_core` endpoints are queue-entry
data pins in `u_capture_cpu`, behind a select with 122 loads::

    Startpoint: u_capture_cpu.g_channel[0].g_slot[0].entry[50]_reg
    Endpoint: u_capture_cpu.g_channel[0].g_slot[0].entry[24]_reg
     -0.29   slack (VIOLATED)

The `clk_mac` misses are the frame buffers' read data into the pin registers
of `u_frame_out`. The plan closes them with the early SRAM clock, which comes
with the clock tree and was not built in this run. Hold is not repaired
before the clock tree; the 379 fast-corner misses are SRAM input hold and
flop-to-flop paths with ideal clocks.

The floorplan check failed one item::

    FAIL  density prefetch       69.3% of 112550 um2 at the floorplan, at most 55%

The prefetch strip between the FIFO column and the frame buffers was 68 um
wide, while the west bands stood at 48%. The next run moves the FIFO column
from 660 um to 630 um from the west edge, which widens the strip by 30 um and
leaves the west bands near 50%.

The placement picture of this run is not kept; runs/place-6.png shows the
later floorplan.
