cts-1: first clock trees
========================

Commit 4d00cbf, clean rebuild from synthesis in build/rel, `HIST_DEPTH` 2,
8 threads. The stock tree builder runs on the placed block with clusters of
at most 8 sinks, the fanout limit of the library, and the SRAM clock pins are
hung from early tree nets afterwards.

Tree experiments
----------------

Each trial ran the builder alone on the place-6 database and read the
register clock arrivals with placement parasitics. The first trial named the
three clock ports in `-clk_nets`. The builder then built no tree behind the
125 clock gates, which drove their registers directly::

    clkbuf_0_clk_reg_regs/X                   8     16     -8 (VIOLATED)
    u_regs.g_register_gate[7].u_gate.u_cell/GCLK      8     16     -8 (VIOLATED)

and the `clk_reg` registers arrived between 1.2 and 13.1 ns. Without
`-clk_nets` every gated net gets its own tree. The buffer distance then
decides whether the small trees are split into levels: at 400 and 800 um the
first buffer behind a gate drove 16 or 32 leaves (31 fanout violations), at
150 um none did.

=================== =============== =============== =========== =========
trial               clk_core mean   clk_core range  clk_reg     fanout
                    (slow, ns)      (slow, ns)      range (ns)  misses
=================== =============== =============== =========== =========
roots only, 150 um  8.09            not read        not read    not read
roots only, 400 um  3.40            2.14 to 7.08    1.2 to 13.1 not read
all nets, 400 um    2.36            1.84 to 2.63    1.2 to 2.0  31
all nets, 150 um    3.14            2.68 to 3.41    1.5 to 2.0  0
=================== =============== =============== =========== =========

The flow builds every net at 150 um.

SRAM clock taps
---------------

The first tap search weighed distance at 0.5 ns per millimetre from the
driver of a tree net, and hung all six FIFOs on one net in the middle of the
block. The search now measures from the nearest load of each candidate net
at 2 ns per millimetre, so each macro takes a net that passes near it. The
`clk_mac` registers lie next to their port and arrive only 0.5 ns after it, so
the frame buffers' read clocks leave from the port and the register tree is
delayed behind six buffers until the lead reaches 0.9 ns.

Fences
------

Legalizing after the tree stopped on a full fence::

    [ERROR DPL-0017] cannot place instance u_prefetch_cpu_rd.g_slot\[3\].word\[23\]_reg.

and once every port had a buffer, the same happened at placement in the
frame-output strip. Port, repair, tree and hold buffers join no fence, so the
fences now end after global placement and every later cell legalizes near
the place that the fenced placement gave it. The floorplan check still
measures the densities inside the region boxes.

Result
------

=================== ========== ========== ========== ==========
item                clk_core   clk_mac    clk_reg    note
=================== ========== ========== ========== ==========
setup WNS, slow     -0.024     +0.103     +9.92      6 endpoints in the packer
hold WNS, fast      +0.027     +0.117     +0.055     908 hold buffers
register arrival    2.93       1.28       1.37       mean, slow, ns
SRAM clock lead     0.47-1.01  0.94                  slow, ns
=================== ========== ========== ========== ==========

The block holds 47,290 cells after the tree (5,549 tree and delay buffers,
908 hold buffers) and 2,238,809 um2 with the SRAMs, 60% of the core. The
clock-tree check (`make check-clock-tree CLOCK_TREE_DB=4_cts`) passes:
every lead is at least 0.47 ns slow and 0.25 ns fast, and the packer,
control-register, holding and settings gates keep 13, 14, 60 and 90 free
sink slots. Its bad case fails on both items, as it should.

Not checked here: clock-pin slew, which `signoff` reads after routing, and
the tree's skew with routed parasitics (see route-1).
