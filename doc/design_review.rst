Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second set of
cases, also found by reading the plan, was worked into the specification
later. Each row below names the failing case, its severity, the fix and the
test or run that covers it. Bench runs are named by their plusargs
(`+test=NAME`).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - `fs_tready` behind an input register: at full rate a word is taken
       twice, or lost, and only every other cycle can carry a word.
     - serious
     - `fs_tready` drives the output register's load enable and the skid
       buffer's pop in the same cycle.
     - bench `stream` (random and one-in-four TREADY, each word once, data
       held while stalled); the workload figure.
   * - DR-2
     - A one-cycle `reg_ack`: the old request, still registered, is served
       again when the SoC changes the address at the acknowledge edge; a
       flush happens twice.
     - serious
     - Four-phase register port: `reg_ack` stays high until `reg_req` is
       seen low.
     - bench `regs` (two drivers, back-to-back reads of distinct registers
       and flush writes, each access once).
   * - DR-3
     - Sixteen back-to-back AW handshakes that all miss overflow a small
       queue; a sync record after each drop cuts the traced rate to a
       quarter.
     - serious
     - Drops happen before coding and need no extra record; four-entry
       queue; the sustained rate and the loss-free burst are stated.
     - bench `overflow`, with the bench predicting each drop.
   * - DR-4
     - A sync record with full address and timestamp needs four words; a
       delta over 2^32 cycles wraps; the latency count had no margin.
     - serious
     - Two-word time record that clears the history, placed ahead of an
       event; records never exceed three words; pipeline planned at 6
       edges.
     - model tests (every format within three words, `HIST_DEPTH` 2 to 8,
       timestamps across 2^32); bench `records` (interval 1, large gaps);
       latency assertion in the RTL.
   * - DR-5
     - A filter on with response tracing on pairs a DECERR with the wrong
       address.
     - serious
     - Responses are traced only while no filter of the port is enabled,
       enforced in capture.
     - bench `filters`.
   * - DR-6
     - `rst_mac_n` alone in mid-frame: one busy level cannot tell a cut
       frame from a sent one; `rst_core_n` alone cleared a handed buffer's
       length.
     - serious
     - Full (core), reading and sent (MAC side) levels per buffer; each side
       answers a pending request after its reset; the output resends every
       full buffer whole; held data in flops with no reset.
     - bench `resets` and `reset_buffers` (each reset alone, in each cycle
       of a buffer hand-over).
   * - DR-7
     - `rst_core_n` during a settings transfer left both sides waiting, and
       the core ran on reset values while the registers read back
       programmed ones.
     - serious
     - The core answers a pending request after its reset, raises
       configuration wanted and keeps capture off until a full copy loads.
     - bench `reset_settings` (core reset in each cycle of a transfer, then a write
       and filtered traffic).
   * - DR-8
     - A flush written while both buffers belong to the output was lost; an
       exact-fit frame did not close; a limit of 2 closed empty frames
       forever; a limit past the buffer overwrote the header.
     - serious
     - Flush pending until a frame holding every earlier record has closed;
       close at payload equal to the limit; limit clamped to 3 to 371.
     - bench `flush`; model framing tests.
   * - DR-9
     - The west strip held capture, queues, compressors and the register
       block at 69 to 90%, and the area budget implied cells smaller than
       an inverter.
     - serious
     - Area budget about 600,000 um2 with scan flops; core about 2,050 x
       1,575 um; west strip about 500 um; register block in the east half.
     - first synthesis area per unit (runs/); the floorplan check's density
       per region.
   * - DR-10
     - The packer channel at 72 um held about 416 flops before any logic,
       over its own target, with no room for the ECO.
     - serious
     - Frame-buffer channel about 130 um; frame output east of the pair;
       close-logic area under 50%.
     - floorplan check, density per region.
   * - DR-11
     - The ECO's new `clk_core` flops had no clock-tree leaf to join, and
       the plan named a packer gate that it did not have.
     - serious
     - A packer clock gate; leaves near the close logic and the control
       register built with at least eight free sink slots.
     - `make check-clock-tree` on the built tree (run cts-1: 13, 14, 60 and
       90 free slots below the packer, control-register, holding and
       settings gates); the ECO revision's sign-off is not run yet.
   * - DR-12
     - Six macros and three 72 um channels filled the core height, with no
       room for the 0.21 um between back-to-back macros.
     - minor
     - Joint clearance at least 0.21 um; channel height from the rest.
     - floorplan check (macro spacing); DRC of the placed macros (not run
       yet).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - Tracing disabled before a flush stops the packer's clock, so the last
       records never leave and flush stays pending.
     - serious
     - The packer's gate is also enabled while a FIFO or prefetch buffer
       holds a word, a frame is open, a flush is pending or a buffer
       handshake is unfinished.
     - bench `flush` (disable, then flush).
   * - SR-2
     - A queued event waits more than 65,536 cycles behind a MAC stall and
       is stamped 65,536 cycles late from a 16-bit queued timestamp.
     - serious
     - Each queue entry keeps all 48 timestamp bits.
     - bench `stall` (stall over 65,536 cycles, exact deltas).
   * - SR-3
     - A busy channel never sends a time record, so decoding cannot resume
       after a lost frame and a long stall truncates a delta.
     - serious
     - The time record is placed ahead of the event that makes it due,
       stamped with that event's time, whatever the queue holds.
     - bench `records` (a busy channel gets a time record every
       `TIME_INTERVAL` records); model tests.
   * - SR-4
     - After a live start or a dropped address, responses pair with the
       wrong addresses forever.
     - serious
     - An outstanding-transaction count per channel, kept while tracing is
       off; address records carry a quiet flag; the analyzer pairs from a
       quiet record.
     - bench `records` (tracing enabled with a read in flight); model
       pairing tests.
   * - SR-5
     - Several DECERR beats of one burst give several responses for one
       address, and word 0 cannot tell them apart.
     - serious
     - Response records carry `last` and the response code; only records
       with `last` are paired.
     - bench `overflow` (read bursts with error beats); model pairing
       tests.
   * - SR-6
     - An asynchronous `rst_mac_n` changes a frame buffer's read address
       inside the SRAM hold window, and the damaged frame is sent again.
     - serious
     - Port B controls and read-pin registers reset synchronously, in
       assertion too; the minimum reset length counts those cycles.
     - the netlist check `make check-port-b` (every flop on a frame
       buffer's port B controls has its asynchronous reset tied off; seen
       failing on a hand-written bad netlist); not covered by static timing
       or by RTL simulation.

Floorplan revision
------------------

The move of the frame-buffer pair to the north edge (run route-11) changed
the plan's floorplan, and was reviewed in the same way, from the
requirements, the plan and the revised floorplan chapter and scripts, with
a floorplan and global placement of the revised scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - FR-1
     - The prefetch heads feed the packer's arbiter combinationally, inside
       the one-cycle grant loop. Below frame buffer 0 the longest
       prefetch-to-packer connection is 976 um and the longest `pop`
       connection 1,115 um, where the old floorplan had 547 to 628 um:
       about 0.14 ns more inside the loop, to which the ECO adds its
       close term on a frozen placement.
     - minor
     - The specification states the wire (up to about 1.1 mm); no change
       to the floorplan.
     - the worst slack from `u_prefetch_*` to `u_packer`: +0.026 ns at
       global route in run route-12 (`head_select` of the `dsp` write
       channel to `reserved`, through two repeaters round frame buffer 0);
       -0.247 ns on the routed block at the slow corner's maximum RC
       (`reserved[8]`, among route-12's 58 setup misses).
   * - FR-2
     - The floorplan chapter and the route-11 record said that no net had
       to pass the pair; 306 signal nets and 3 clock nets go round frame
       buffer 0 to reach the packer's channel, 264 of them through the
       strip west of it.
     - minor
     - Both texts corrected, with the strip's share of vertical tracks
       (about 59%).
     - global route overflow 0 (runs route-11, route-12).

Closure revision
----------------

The distance count in the capture units (commit b0c77d6), the status
snapshot in the register block's region and the move of the SRAM pin
registers to their pins (commit 897ae03) were reviewed in the same way, from
the requirements, the plan, the specification and the floorplan chapter,
with read-only analyses of route-13's layout and of route-14 through its
global route. No fault was found in the first two. The review worked
through the equality of the count and the timestamp difference (every
written event is written at its edge 2), an address and a response written
in one cycle, drops and a full queue, the first event after a core reset,
a channel disabled and enabled again, clock gating, scan, the 2^48 wrap and
the model's rule. For the status snapshot it checked the data paths into
it (+5.92 ns after the tree), the clock-pin slew at its sinks (0.061 ns at
the slow corner, estimated), the crossing to `clk_reg`, the nets across the
FIFO column (the same 128 as before), the region's density (48.8% at the
floorplan), the chains and the free sink slots kept for the ECO.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - Most hold paths of the FIFO pin registers are two gates, not one
       multiplexer. Q of `u_fifo_cpu_wr.write_data_pin[20]` drives a
       `nor2_1` that reaches D through an `a21oi_1`; the script moved
       neither, and they stayed 236 and 245 um from the register, as did
       gates of 188 of the 300 registers with a hold path. At placement 50
       SRAM inputs had over 0.45 ns of slew, and `A_DIN[20]` of
       `u_fifo_cpu_wr` 0.604 ns against its limit of 0.60 ns.
     - minor
     - Each register took along the gates of single fanout in its data
       cone, up to three levels back from D, in run route-15; that run's
       global route read -6.01 ns before repair and -2.01 ns after its first
       round (route-14: -1.35 and -0.41 ns), with logic of the prefetch
       counters split between the `mot` channel and the prefetch region, and
       it was stopped. The change was withdrawn with the others of that run,
       and the fault stays open. Repair margins on every net were not
       adopted: a tighter slew target had made the global route overflow
       (runs route-4, route-5). Run route-16 still had five SRAM inputs over
       the limit at sign-off (0.601 to 0.663 ns), each on a one-drive pin
       register whose net also reached its two-gate hold loop up to 225 um
       away or, on `A_ADDR[8]`, the address incrementer. From commit 4656ab0
       the gates on a path from Q back to D, at most two deep, go to the pin
       with their register (480 gates), and every register that drives a
       macro input takes `sg13g2_sdfrbpq_2` (366 registers). Gates of
       single fanout further back in the cone stay where placement put them.
     - sign-off's slew check: in run route-17 every FIFO input passes, and
       the one pin over its limit, `B_MEN` of frame buffer 1, is on a
       read-enable register at the pin whose net also reaches the frame
       output 400 um away; the eco stage's repair of that net alone cleared
       it in run route-17e.
   * - CR-2
     - `fb_write_address`, `fb_write_data` and `fb_read_address` drive the
       same pin of both frame buffers. The script moved each of these 50
       registers twice and left it at frame buffer 1's face, 104 to 119 um
       from frame buffer 0's pin; port B address pins had up to 0.555 ns of
       slew at placement, against 0.124 ns in route-13. The log's count of
       672 registers was 622.
     - minor
     - A register on both macros of the pair went midway between its two
       pins in run route-15, and was withdrawn with it. Open; sign-off
       reads no frame-buffer pin over its limits in run route-14.
     - the placement log and sign-off's slew check.
   * - CR-3
     - A settings load that changes a channel's enable reaches the
       compressor as `channel_active` one edge later, and the compressor
       cleared `time_sent` one edge after that. A time record taken at
       either of those edges, for an event traced before the load, was
       followed by a second one for the same event, which reached the SRAM
       at edge 10 (seeds 3, 4, 7 and 8 of the ECO lockstep run, in both
       revisions).
     - major
     - A registered copy of the take of a time record keeps `time_sent` set
       when the change is seen in the next cycle, and a take in the cycle of
       the change wins over the clear. One flop per channel, listed under
       "RTL freeze" in the specification.
     - the enable-fall run of the latency testbench (64 loads at every
       distance of 0 to 7 cycles from the last handshake), which fails on
       the frozen RTL, and the ECO lockstep run.

Functional ECO
--------------

The idle close of the revision `btu_eco` (eco/: RTL, specification and
interface, model and bench patches) was reviewed in the same way, from the
requirements, the plan and the patched copy of the sources, with the
bench, the model's tests and a monitor on the close term run on that copy.
The review worked through a grant and an idle close in one cycle, the
payload compared (the words reserved equal the words written in the open
state), the close timing at the ports, a flush pending at an idle close and
a flush that starts in the close cycle, payload limits of 64 and below, the
bit's holding flop and core copy, each reset in mid-count, the packer's
clock gate, scan and test mode, the crossing entries and the free sink
slots on the gates that take the nine new flops.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - EC-1
     - The specification counted an edge as idle when no FIFO or prefetch
       buffer holds a word, but the count reads the packer's registered
       `pending_words`, which sees a record one edge after its publication
       and drops it one edge after its last pop. With a one-word record
       published at the edge at which the count reaches 31, the
       specification keeps the frame open and the RTL closes it (6 of the
       15 idle closes in the bench runs had such timing).
     - minor
     - The specification states the rule as the packer sees it: a record of
       n words waits from the second edge after its publication (edge
       6 + n after its handshake) until the second edge after its last
       word is moved. The RTL is unchanged.
     - bench `records` (records after 31 and 32 idle cycles, one and two
       words) and the model's tests.
   * - EC-2
     - `grant_next` gained `~close_idle`, although an idle close can never
       meet a candidate (a whole record at a prefetch head clears the
       count). The term changed the next state of 24 more registers inside
       the one-cycle grant loop, 52 in all, each of which the layout ECO
       would have to rewire on a frozen placement.
     - minor
     - The term is dropped, and an assertion in the packer holds that an
       idle close never meets a candidate.
     - the assertion in every bench run of the revision.
   * - EC-3
     - The bench widened its window for the bit by four cycles on the
       ground that `CONTROL.IDLE_CLOSE` had no holding flop; the RTL holds
       it in `u_regs.hold_idle_close`.
     - minor
     - The comment and the extra cycles are removed.
     - bench runs `regs`, `records`, `flush`, `reset_settings`.
   * - EC-4
     - Nothing ran the revision: `make test` used the base tree only, so a
       base change that stopped a patch from applying would leave CI green,
       and signoff/btu_eco.toml had no layout files or `[frozen]` table.
     - minor
     - `make test` builds the patched copy, runs its model tests and the
       revision's bench through `signoff` (test-eco). The layout ECO stage,
       its `[frozen]` table and its 200-cell check are open.
     - the CI log; open for the layout.

Spare cells
-----------

The spare-cell plan (floorplan chapter, "Spare cells") was reviewed in the
same way, from the requirements, the plan, the specification, the
interface chapter and the flow's settings, before the first build with
spares. The review worked four cases through it: the functional ECO's close
term through the packer loop between the frame buffers, a settings bit from
the register block to a compressor, a hold miss on a rewired net and an
antenna on a long rerouted net. It found no fault in the cluster arithmetic,
the tie fanout, the number of packer and register-block spares that the
idle close needs, the timing of the idle counter outside the loop, the
crossing bound over 1 to 2.3 mm, the hold multiplexer's behaviour in
functional and shift mode, or the region densities with spares.

The base carries the spares, but the metal-only stage and the `btu_metal`
configuration that SP-1, SP-2, SP-3, SP-5, SP-6 and SP-10 rely on are not
built: the project holds no such stage or configuration, only the locked
limits of `btu_metal`. Those fixes are plans, and the builds named in their
last column have not run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP-1
     - The plan placed spares but had no stage that makes a patch from them.
       The functional ECO's stage adds, legalizes and resizes cells and
       inserts diodes, all of which a metal-only revision forbids, and
       nothing mapped patch cells onto spares or proved that only wires
       and vias changed.
     - serious
     - A metal-only stage (flow/eco_metal.tcl) maps the patch onto the
       spare mix, assigns each cell to a spare by location and timing,
       rewires and reroutes the touched nets only, and stops before routing
       when a master runs out. `btu_metal` keeps `base_layers` and the
       grid's layers in its frozen check, and the run record lists the
       masks that changed.
     - the `btu_metal` build and its sign-off; the stage's bad case.
   * - SP-2
     - At the clusters, the idle-close term sits 56 um from its best place
       on average and up to 112 um in the packer's channel, and adds two
       drive-1 stages to the one-cycle grant and mark loop: about 0.3 to
       0.5 ns against +0.268 ns of base slack, with no resizing or repair
       buffers allowed.
     - serious
     - A hook in the base RTL (a spare input on the close term) was not
       taken: the base RTL is frozen, and the hook would change the base
       netlist inside the loop. The stage assigns the loop's cells first,
       to the nearest spares, and uses the clusters' `sg13g2_buf_8` on
       long nets.
     - setup of the `btu_metal` build at its worst packer endpoints.
   * - SP-3
     - A spare register standing in for a gated one needs a hold
       multiplexer whose select is the clock gate's enable. Six idle-count
       registers over three clusters add about 7 pins and 400 um of wire
       to the packer gate's enable, about 0.4 ns on a drive-1 net timed
       against the gate's early clock.
     - serious
     - Moving a spare register's clock pin to a gated leaf would change
       the tree's sinks, which the frozen check keeps. The stage takes the
       enable through a spare buffer when its extra load would slow it,
       and the gate's enable paths are read on the build.
     - the clock-gating checks of the `btu_metal` build's sign-off.
   * - SP-4
     - A settings bit from the register block to a west compressor runs
       1.1 to 2.3 mm. The wire meets the crossing bound, but 400 fF is over
       the limit of a drive-1 output, and the register block had no
       `clk_core` spares for the core's copies beside the status
       snapshot.
     - serious
     - The register block's clusters share their clocks by their flops,
       which gives it one `clk_core` cluster. A long net takes a spare
       `sg13g2_buf_8` at its source. Reserved settings bits carried in the
       base were not taken, because they change the interface.
     - the floorplan check (clocks by cluster in the stage's log); no
       build has made such a change.
   * - SP-5
     - The packer's six clusters held six delay cells and twelve buffers
       in all, where the idle close needed 26 repair buffers in run eco-2,
       and the plan said nothing of what the stage does when they run
       out.
     - serious
     - Each cluster carries two delay cells and two `sg13g2_buf_2`. The
       stage takes the nearest free spare of a kind, from farther clusters
       when the near ones are used, and stops with a message when none is
       left.
     - the floorplan check's count; hold of the `btu_metal` build at the
       fast corner.
   * - SP-6
     - A long rerouted net on Metal5 into a base gate far from any
       cluster can break the antenna rule with no diode in reach, and the
       plan stated no routing rule.
     - minor
     - The stage routes the touched nets on Metal2 to Metal4 and connects
       a spare diode where a net still fails.
     - the antenna check of the `btu_metal` build's sign-off.
   * - SP-7
     - The cost statement gave 0.2% for the spare registers' share of
       clock sinks (it is 0.8%) and no leakage or leaf-buffer figure.
     - minor
     - Corrected; area, leakage and clock power of the spares come from
       the first build with spares, by class.
     - the run record of that build.
   * - SP-8
     - The spare registers are not dont_touch, so a repair could resize
       them and no later check would see it.
     - minor
     - They stay unmarked, because the scan order and hold repair after
       the tree reconnect their scan pins, which a held instance refuses.
       `make check-spares` counts the spares by master on the routed base
       after every repair.
     - `make check-spares` and its bad case.
   * - SP-9
     - The FIFO channels and the unassigned east area have no spares,
       and the frame output has one cluster.
     - minor
     - The FIFO channels hold the SRAMs' pin registers and pointers,
       whose function is fixed, and are left without spares; a change
       there is out of reach of a metal-only revision. The register
       block's `clk_core` cluster is added (SP-4).
     - the plan's table; no further test.
   * - SP-10
     - A crossing between two spare registers matches none of the
       crossings that the configuration names by register.
     - minor
     - The `btu_metal` configuration names the spare registers that take
       the new registers' places, from the stage's list.
     - the crossings check of the `btu_metal` build's sign-off.
   * - SP-11
     - A spare register used as a synchronizer's first stage also drives
       the next flop's scan input, which the crossing rules forbid.
     - minor
     - Not fixed. No planned change needs a new synchronizer; each
       cluster's two registers are not kept next to each other in the
       chains.
     - listed as a known gap.
   * - SP-12
     - The floorplan check counted spares by master but not their ties,
       and only on the placed base.
     - minor
     - Ties are counted from the mix and the tie fanout, and the count
       runs on the routed base too (SP-8). A check of each spare
       register's clock, of its place in the chains and of the distance
       from each cell to a cluster was not added.
     - `make check-floorplan`, `make check-spares` and their bad cases.
