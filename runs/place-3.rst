place-3: HIST_DEPTH 2 and a ripple incrementer
==============================================

Commit fd91324 with the flow of commit 4a37c6d before its last synthesis
change, `HIST_DEPTH` 2 (34,682 cells after synthesis, against 38,228 at 4
and 45,894 at 8).

=================== ============ ============
clock               WNS (ns)     TNS (ns)
=================== ============ ============
clk_core            -3.929       -125.394
clk_mac             -0.183       -1.253
clk_reg             +8.307       0
hold, fast corner   -0.248       -44.375
=================== ============ ============

Cell area 876,981 um2 with scan flops, 57% of the core with the macros.

The failing `clk_core` paths were all in the packer's frame counter::

    Startpoint: u_packer.state[0]_reg
    Endpoint: u_packer.frame_count[31]_reg
      (26 cells, nand2 and nor2b alternating)
     11.97   data arrival time
     -3.93   slack (VIOLATED)

Diagnosis. The synthesis script gave abc `-D` with a script of its own, and
abc replaces the delay only where the script says `{D}`, so it mapped for
area alone and chose a ripple incrementer. place-2 had met the same path by
chance. With load-free delays of about 0.2 ns per stage the chain looked
harmless to abc; placed at the slow corner it took 11 ns.

Fix (commit 4a37c6d and the next). The script maps with `map {D}` and a
delay target of 60% of the `clk_core` period, since abc's delays carry no
wire load. Repair after placement is by sizing alone, so the logic must
arrive short.
