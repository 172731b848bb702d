place-1: first placement of the full RTL
========================================

Commit 24d5fc1, `HIST_DEPTH` 4, fenced global placement, repair and detailed
placement at the slow corner with ideal clocks.

=================== ============ ============
clock               WNS (ns)     TNS (ns)
=================== ============ ============
clk_core            -6.064       -5665.854
clk_mac             -0.031       -0.136
clk_reg             +7.758       0
hold, fast corner   -0.248       (not repaired)
=================== ============ ============

Of the 1,249 failing `clk_core` endpoints the worst ran from the core's copy of
the filter settings into the event queue's counters::

    Startpoint: u_config.filter_base[66]_reg
    Endpoint: u_capture_dsp.g_channel[0].count[2]_reg
      2.07    6.65 ^ _34054_/Y (sg13g2_a221oi_1)
      2.11    8.76 v _34056_/Y (sg13g2_o21ai_1)
     14.15   data arrival time
     -6.06   slack (VIOLATED)

Diagnosis. Capture made the trace decision (two 32-bit range comparisons per
filter) and the queue update in one cycle, and the queue's pop came from the
compressor's `event_ready`, which waited for a 48-bit subtraction of the head
timestamp and the previous record's timestamp. A head-pointer multiplexer with
336 loads on one flop added about 5 ns.

Fix (commit fd91324). The trace decision got its own stage, so records reach
the SRAM at edges 5 to 7 (8 with a time record), within the 8-edge limit.
Each queue entry stores a far bit and the short-delta bits computed at the
write, so the pop no longer waits for an adder. The queue shifts towards a
fixed head, and the history match compares the low byte with an
equal-or-adjacent test on the upper 24 bits. A unit-level estimate with
buffering went from -0.96 ns to +2.68 ns on capture and the compressor, and
the next placement (place-2, the same RTL before its commit) reached -0.024 ns
on `clk_core`.
