place-5: wider prefetch strip, timestamp incrementer
====================================================

Commit 0d1098a, `HIST_DEPTH` 2, the FIFO column 630 um from the west edge
(660 um in place-4).

=================== =========== =========== ============
clock               place-4 WNS place-5 WNS place-5 TNS
=================== =========== =========== ============
clk_core            -0.294      -0.531      -1.801
clk_mac             -0.174      -0.171      -1.228
clk_reg             +9.916      +9.932      0
hold, fast corner   -0.248      -0.245      -46.481
=================== =========== =========== ============

The floorplan check passes every item. Region densities after global
placement: prefetch 48.0% (69.3% in place-4), west bands 50.1%, 52.2% and
50.3%, frame output 48.5%, packer 38.6%.

The `clk_core` misses moved to the timestamp counter::

    Startpoint: u_timestamp.timestamp[1]_reg
    Endpoint: u_timestamp.timestamp[46]_reg
     -0.53   slack (VIOLATED)

The queue-entry paths of place-4 met this time, so the capture paths sit
near zero slack and move with placement. The 48-bit incrementer is one
carry chain. The next RTL splits it into three 16-bit counters whose carries
are registered one cycle ahead, so the 48 bits still step together and no
chain is longer than 16 bits.
