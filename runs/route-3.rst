route-3: global route of a new placement
=========================================

The flow from the floorplan on, at 8 threads, with the back-to-back SRAM gap
at 2.0 um (the kit's NW.b1), placement repaired to a setup margin of 0.4 ns
without `sg13g2_buf_1`, the stage of run route-2, and up to two repair rounds
at global route. The clock-tree stage was that of run cts-1.

=================================== =========== ===========
figure (`clk_core`, slow corner)    route-2     route-3
=================================== =========== ===========
setup after placement (ns)          +0.046      +0.268
setup after the tree (ns)           -0.024      -0.199
setup at the first global route     -2.393      -1.065
  endpoints                         782         222
hold at the first global route      -0.066      -0.288
setup after repair round 1 (ns)     -0.654      -3.271
setup after repair round 2 (ns)                 -1.415
  endpoints                                     50
hold after the last round (ns)      -0.009      +0.012
overflow                            0           0
=================================== =========== ===========

Round 1 ended with -0.561 ns by the resizer's own measure and read -3.271 ns
once the block was routed again; round 2 brought it to -1.415 ns.

Causes read from the routed database
------------------------------------

- Slew. The stages that cost most were single-strength gates (`nor2_1`,
  `o21ai_1`, `nand3_1`, `a22oi_1`) driving nets of 250 to 400 um with 0.6 to
  1.3 ns of slew, each 0.5 to 1.8 ns. Electrical repair worked to a slew of
  1.5 ns and left them alone. The global-route parasitics of such a net were
  close to the placement estimate (`_46019_`: 60 and 61 fF), so the loss
  came from the nets themselves, and from the tree's skew. The flow now
  repairs to 0.8 ns (run route-5).
- Detours. 236 nets of 2 to 20 pins were routed longer than twice their
  half-perimeter plus 200 um. Most were the `mot` port's filter settings,
  taken through the `dsp` channel (2.3 to 2.5 mm for 0.7 to 1.0 mm), where
  the region vote had put the core's copies of them. Holding those copies
  in their port's band by name was tried in run route-4 and dropped.
  Others crossed the prefetch strip
  vertically: `net53` from a south-edge input buffer to a `dsp` prefetch
  slot went west along the south edge, north beside the FIFO column and
  back east over it on Metal5, because Metal2 and Metal4 are closed over
  the SRAMs and the 124 um strip carries every vertical wire of the east
  half.

SRAM clock taps
---------------

The tree of this run left the `cpu` read FIFO's clock 0.266 ns ahead of the
registers at the slow corner (limit 0.3) and the frame buffers' port A
0.096 to 0.098 ns ahead at the fast corner (limit 0.1). The tree stage now
moves a macro whose lead is short of a limit plus 0.2 ns (0.1 ns at the
fast corner) to an earlier tree net. On this placement, in a separate run of
the tree stage, that gave 0.52 to 0.86 ns slow and 0.19 to 0.38 ns fast for
the FIFOs and 0.58 and 0.71 ns slow, 0.16 and 0.30 ns fast for port A of
the frame buffers.
