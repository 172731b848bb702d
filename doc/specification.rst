HASE-BTU specification
======================

HASE-BTU is the bus-trace streaming unit of an industrial control SoC. It
observes the address and response handshakes of three AXI4 ports (CPU cluster,
DSP and motion accelerator), codes each traced handshake into a record of one to
three 32-bit words, buffers the records per channel and packs them into Ethernet
frames that leave as a 32-bit AXI4-Stream to the SoC's Gigabit MAC. Data beats
are not observed.

The block is `btu`, implemented flat in IHP SG13G2 with eight two-port 512x32
SRAMs. The behaviour seen at the ports and registers, with every cause, effect
and delay that a testbench checks, is given in the interface description
(HASE-BTU interface). This document gives the structure, the formats, the
clocks and resets, and the floorplan.

Overview
--------

The six channels are numbered as below. A read channel carries the AR and R
handshakes of its port, a write channel the AW and B handshakes.

======= ========= ====== =========
number  channel   port   handshakes
======= ========= ====== =========
0       cpu_rd    cpu    AR, R
1       cpu_wr    cpu    AW, B
2       dsp_rd    dsp    AR, R
3       dsp_wr    dsp    AW, B
4       mot_rd    mot    AR, R
5       mot_wr    mot    AW, B
======= ========= ====== =========

Each channel is a pipeline of capture, event queue, compressor, serializer and
trace FIFO. The packer takes whole records from the six FIFOs in round-robin
order and writes them, one word per `clk_core` cycle, into one of two frame
buffers. The frame output reads a closed frame buffer on `clk_mac` and sends it
on the stream. The register block runs on `clk_reg` and reaches the core
through handshakes.

=============== =================== =========== ===========================================
unit            module              clock       instances
=============== =================== =========== ===========================================
timestamp       btu_timestamp       clk_core    u_timestamp
capture         btu_capture         clk_core    u_capture_cpu, u_capture_dsp, u_capture_mot
compressor      btu_compressor      clk_core    u_compressor_CH (CH is the channel name)
trace FIFO      btu_trace_fifo      clk_core    u_fifo_CH
prefetch        btu_prefetch        clk_core    u_prefetch_CH
packer          btu_packer          clk_core    u_packer
frame buffers   btu_sram_2p512x32   both        u_frame_buffer_0, u_frame_buffer_1
frame output    btu_frame_out       clk_mac     u_frame_out
registers       btu_regs            clk_reg     u_regs
core settings   btu_config          clk_core    u_config
reset release   btu_reset_sync      each        u_reset_sync_core, _mac, _reg
=============== =================== =========== ===========================================

The SRAMs (`RM_IHPSG13_2P_512x32_c2_bm_bist`), clock gates
(`sg13g2_slgcp_1`) and synchronizers are instantiated only through the
wrappers `btu_sram_2p512x32`, `btu_clock_gate` and `btu_sync`.

The parameter `HIST_DEPTH` sets the history entries per channel, from 2 to 8.
It is 2, the smallest setting and the one nearest the planned 30,000 cells.
The plan's figure was an estimate, and the block is larger at every setting.
Synthesis of an earlier revision gave 34,682 cells at 2, 38,228 at 4 and
45,894 at 8 (run place-3), the frozen RTL 36,483 at 2, and the RTL with the
changes listed under "RTL freeze" 35,498 at 2 (as `signoff` counts it).
The routed block of run route-28 (release 1.1) holds 47,264 placed cells
besides the macros and the fill, 1,015,229 um2 of cell area:

============== ======== ========== ================================================
class          cells    area um2   origin
============== ======== ========== ================================================
synthesis      35,423   853,799    the synthesized netlist, ties aside: 9,831
                                   flops, 119 clock gates and 25,473 logic cells
ties            1,302     9,449    tied inputs, at most eight within 40 um on one
                                   tie cell: the reset pins of flops without a
                                   reset and the SRAMs' test and bit-mask pins
repair          4,692    45,066    buffers and cloned gates of electrical and
                                   setup repair on high-fanout nets, and the
                                   antenna rounds' buffers
wire repeaters    848    20,036    repeaters on long wires: 845 `sg13g2_buf_8`
                                   by the floorplan chapter's choice, 2
                                   `sg13g2_buf_16` and 1 `sg13g2_buf_4`
hold buffers    1,399    22,791    hold repair after the tree and at global route
clock tree      2,712    57,500    the trees of three clocks at the library's
                                   fanout limit of 8, with the SRAM taps, the
                                   latency chains, the split leaves and the
                                   port-register balancing buffers
port buffers      482     4,378    one buffer at each input and output port
diodes            406     2,210    antenna repair at global route and on the
                                   routed wires
============== ======== ========== ================================================

The classes come from the instance names of the final layout
(scripts/cell_classes.py).

Pipeline of a channel
---------------------

Edge numbers count `clk_core` rising edges from the edge that samples the
handshake (edge 0).

===== =====================================================================
edge  step
===== =====================================================================
0     The input registers of `btu_capture` sample the port. Nothing is
      decoded in front of them.
1     Handshake detection and the trace decision (enables and filters) are
      registered.
2     The event queue write. The event carries the timestamp of edge 0.
3     The compressor takes the head of the queue, matches it against the
      history, updates the history and loads the coded record into the
      serializer.
4-6   The serializer writes one word per cycle into the FIFO's write pin
      registers.
5-7   The SRAM writes each word one edge after its pin registers load. The
      write pointer is published after the last word is written.
===== =====================================================================

A record whose event finds its queue empty and its serializer idle is
therefore in the SRAM 5 to 7 edges after its handshake. A record preceded by
a time record (below) takes two more edges: the time record's words leave at
edges 4 and 5 and the event record, at most two words long after a time
record, at 6 and 7, so its last word is written at edge 8. Every such record
is in the SRAM within 8 edges. An assertion in the RTL checks this bound and
the exact age of each such record. The trace decision has its own stage
because the filter comparison and the queue update did not fit one
`clk_core` cycle together at the slow corner.

Capture
~~~~~~~

A handshake is a cycle in which valid and ready are both high. The R handshake
is traced only when `rlast` is high or `rresp` is not OKAY; other R beats are
data beats. Each port has two address filters, each a base, an inclusive limit
and an enable. An address handshake passes when no filter of its port is
enabled, or when its address lies within an enabled filter. The filters apply
to AR and AW alike.

An event is queued when all of these hold: tracing is enabled
(`CONTROL.ENABLE`), the core holds a loaded copy of the settings, and the
channel is enabled (`CONTROL.CHANNEL_ENABLE`). An address event also needs the
filter to pass. A response event also needs the port's response enable
(`CONTROL.RESPONSE_ENABLE`) and no enabled filter on the port. Responses carry
only an ID, and with a filter on, the analyzer could no longer pair responses
with addresses, so capture enforces this whatever the response enable says.

The event queue of a channel holds four entries, accepts two events per cycle
and gives one per cycle. The address event of a cycle is queued ahead of the
response event of the same cycle. An entry that the compressor takes in a cycle
is free for an event written in that cycle. An event that finds no free entry
is dropped: the channel's drop counter counts it (16 bits, saturating at
65,535) and the next record coded from a later event of that channel carries
the lost flag. An entry holds the event kind, ID, address, length,
`rresp`/`bresp`, `rlast`, the quiet flag and the full 48-bit timestamp. Keeping
all 48 bits means that an event may wait in a stalled queue for any time and
still be stamped correctly. At the queue write, capture also stores in the
entry the distance to the previous event written into the channel's queue: a
far bit (2^31 cycles or more) and two bits that say whether the delta fits the
short field of its record kind. Every event is written at its edge 2, so the
distance is the number of cycles between the two writes. It is counted per
channel, from 1 in the cycle after a write, saturates at 2^31 and starts
saturated after the core reset. It equals the difference of the two timestamps,
except that after 2^48 cycles or more without a written event the far bit stays
set although that difference modulo 2^48 may be small. The compressor then
decides the time record and the record length from stored bits, with no
subtraction between the queue head and the queue's pop. Entries move one place
towards the head at each pop, so the compressor reads the head straight from
flops.

Each channel counts its outstanding transactions: plus one at every address
handshake and minus one at every R handshake with `rlast` high (read channel)
or every B handshake (write channel), whether or not the handshake is traced.
The counts, and the handshake registers that feed them, are cleared only by
the block reset (`rst_core_n` and `rst_reg_n` low together, with the ports
idle; section "Resets") and keep counting through a core reset or a register
reset alone. The count holds at 0 when a response finds no outstanding
transaction, and at 511 when an address finds 511. An address event is quiet
when the count, after the response of the same cycle, is 0. The analyzer
starts pairing responses with addresses of a channel at a quiet address
record, so that a live start, a dropped event or a lost frame is recovered at
the next quiet address. A quiet flag can be trusted from the release of the
block reset on, while a port keeps fewer than 511 transactions of one
direction outstanding.

Compressor and history
~~~~~~~~~~~~~~~~~~~~~~

The history of a channel holds `HIST_DEPTH` entries, each an address, a
length and a valid bit, with a replacement pointer. An address event hits
entry i when entry i is valid, its length equals the event's `len`, and the
event's address minus the entry's address lies in -128 to +127 bytes (two's
complement over 32 bits). The lowest hitting index is used. On a hit, entry i
takes the event's address. On a miss, the entry at the replacement pointer
takes the event's address and length and becomes valid, and the pointer
advances by one modulo `HIST_DEPTH`. Match and update take one cycle: the
event coded in one cycle is matched against the history as the event of the
previous cycle left it, with no stall.

A time record is placed ahead of an event when any of these holds:

* the channel has sent no time record since the core reset or since the
  channel was last disabled (tracing or the channel's enable low); a time
  record already coded for the event at the queue head when the enable
  changes counts as sent, and that event follows it with no second one;
* the channel has sent `TIME_INTERVAL` event records since its last time
  record (a value of 0 counts as 1);
* the event's timestamp is 2^31 or more cycles after the channel's previous
  record.

The time record carries the event's own timestamp and clears the history
(every entry invalid, pointer 0). The event is coded when the time record's
last word is written, two cycles later, with a delta of 0. Every delta is
therefore below 2^31, and an analyzer that lost a frame resumes decoding a
channel at its next time record. A time record is never sent on its own, so it
never delays an event beyond the two words that it adds.

The delta of a record is its event's timestamp minus the timestamp of the
channel's previous record, time records included. The timestamp wraps at
2^48 cycles (28 days at 115 MHz), and deltas are taken modulo 2^48.

Serializer and trace FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~

The serializer holds one record and writes one word per cycle into the FIFO.
The compressor loads the next record in the cycle in which the serializer
writes the last word of the current one. The serializer writes a word only
while the FIFO has a free word, so a full FIFO stops the compressor, the queue
fills and further events are dropped.

Each trace FIFO is one SRAM, written on port A and read on port B, both on
`clk_core`. Pointers are 10 bits (9 address bits and a wrap bit). The write
pointer is published in the cycle after the SRAM has written the last word of
a record, so the read side sees whole records only and never reads the word
that is being written in the same cycle. The read side issues a read when its
prefetch buffer has a free place counting reads in flight. Read data is
registered at the macro pins and then moved into the prefetch buffer of seven
words, which lies below the frame buffers, so that its head reaches the
packer's arbiter over up to about 1.1 mm of wire round frame buffer 0. A read reaches the buffer four cycles after it is
issued, and a record must be whole in the buffer before it is granted, so one
channel needs four places for the round trip plus three for a record: with
seven words a lone channel delivers one word per cycle to the packer for
records of any length (with four it would deliver 0.5 words per cycle for
three-word records). The prefetch buffer also shows whether the record behind
its head is whole, so the packer can grant the same channel again in the
cycle of the current record's last word.

Packer and frames
~~~~~~~~~~~~~~~~~

The packer grants, in round-robin order starting after the last granted
channel, a channel whose prefetch buffer holds the whole record at its head
(the word count is in word 0). It moves that record into the open frame
buffer one word per cycle. The grant for the next record is made in the cycle
in which the current record's last word is written, so back-to-back records
leave no idle cycle. A record never straddles two frames.

A frame opens when a record is granted and no frame is open, provided that a
frame buffer is free. The packer first writes the seven header words, then the
records. A frame closes when its payload equals the payload limit, or when the
granted record does not fit in the rest of it (the record then opens the next
frame), or for a flush. At close the packer writes header word 5 again with
the payload word count, the close reason and the lost flag, then hands the
buffer to the frame output. This costs one cycle per frame. The payload limit
is `PAYLOAD_LIMIT` clamped to 3 to 371 words, so a frame holds at most 378
words (1,512 bytes), within Ethernet's 1,514 bytes without FCS.

The packer's clock gate is enabled while tracing is enabled, while any FIFO or
prefetch buffer holds a word, while a frame is open, while a flush is pending
and while a buffer handshake is unfinished. Tracing can therefore be stopped
first and the rest flushed afterwards.

Flush. A flush request marks, for each FIFO, the records published before
it. The flush completes when every marked record has been written into a frame
and that frame has closed (close reason flush), or at once when no marked
record remains and the open frame is empty. A flush written while another is
pending is held and starts when the first completes, and a flush written
while one is held joins it.

Frame output
~~~~~~~~~~~~

`btu_frame_out` waits for a full buffer, reads it through a registered read at
the macro pins and a two-word skid buffer, and drives `fs_tdata`, `fs_tvalid`
and `fs_tlast`, all straight from registers. `fs_tready` drives the load
enable of the output register and the pop of the skid buffer in the same
cycle, so that a word is taken exactly once per accepted beat and one word per
`clk_mac` cycle is sustained with `fs_tready` held high. Buffers are sent in
the order in which they were closed.

Record formats
--------------

Every record starts with word 0. Fields common to all kinds:

======= ========== ====================================================
bits    field      meaning
======= ========== ====================================================
31:29   channel    channel number, 0 to 5
28:27   kind       0 address hit, 1 address miss, 2 response, 3 time
26:25   words      words in the record, 1 to 3
24      lost       an event of this channel was dropped since the
                   previous record
======= ========== ====================================================

Address hit (kind 0), one word, or two with a delta word:

======= ========== ====================================================
bits    field      meaning
======= ========== ====================================================
23:18   id         `ARID` or `AWID`
17      quiet      no transaction of the channel was outstanding
16:14   index      history entry that was hit
13:6    offset     address minus the entry's address, -128 to +127
5:0     delta      delta in cycles, 0 to 62; 63 means that word 1
                   holds the delta
======= ========== ====================================================

Address miss (kind 1), two words, or three with a delta word. Word 1 is the
full address.

======= ========== ====================================================
bits    field      meaning
======= ========== ====================================================
23:18   id         `ARID` or `AWID`
17      quiet      as above
16:9    len        `ARLEN` or `AWLEN`
8:0     delta      delta in cycles, 0 to 510; 511 means that the last
                   word holds the delta
======= ========== ====================================================

The length of a hit equals that of the entry, which the analyzer tracks.

Response (kind 2), one word, or two with a delta word:

======= ========== ====================================================
bits    field      meaning
======= ========== ====================================================
23:18   id         `RID` or `BID`
17      last       `rlast` (always 1 for B)
16:15   resp       `RRESP` or `BRESP`
14:0    delta      delta in cycles, 0 to 32,766; 32,767 means that
                   word 1 holds the delta
======= ========== ====================================================

Time (kind 3), two words. Word 0 bits 23:16 are 0 and bits 15:0 hold
timestamp bits 47:32; word 1 holds timestamp bits 31:0. The lost flag of a
time record is always 0; a pending lost flag goes on the event record that
follows it.

A delta word holds the full delta (below 2^31). A record has at most three
words. In a hit record the delta word is word 1; in a miss record it is
word 2.

The analyzer pairs the k-th response record of an ID that has `last` set with
the k-th address record of that ID on the same channel, counting from a quiet
address record. Pairing assumes that every address and every response with
`last` of the channel since the quiet address was traced, so a change of the
channel's enables, the port's filters or its response enable, like a drop,
breaks it until the next quiet address record. A response of the same cycle
as a quiet address belongs to an earlier transaction. Response records without
`last` report a beat whose `RRESP` is not OKAY (an error, or EXOKAY of an
exclusive read) and are not paired.

Frame format
------------

Every frame word is sent least significant byte first: `fs_tdata[7:0]` is the
first byte on the wire. A frame is seven header words followed by up to the
payload limit (3 to 371 words) of records. A frame closed by a flush, or
because the next record does not fit, can hold fewer words than the limit,
down to one.

====== ==================================================================
word   content (bytes in wire order)
====== ==================================================================
0      destination address bytes 0 to 3
1      destination bytes 4, 5, source bytes 0, 1
2      source bytes 2 to 5
3      EtherType high byte, EtherType low byte, version (1), 0
4      sequence number (32-bit value, least significant byte first)
5      bits 31:16 open timestamp bits 47:32; bits 15:14 close reason;
       bit 13 lost; bits 12:9 zero; bits 8:0 payload word count
6      open timestamp bits 31:0
====== ==================================================================

Byte 0 of an address is its most significant byte in the usual notation
(02:00:00:00:00:01 sends 0x02 first). It is held in register bits 47:40 of
the address. The sequence number counts frames closed since the core reset,
from 0. The open timestamp is the timestamp of the cycle in which header word
0 is written. Close reasons: 1 full (limit reached or next record does not
fit), 2 flush, 3 idle (functional ECO revision only). The lost flag is set
when any record in the frame has its lost flag set. Frames shorter than 60
bytes (a flush of little data) are padded by the MAC.

Registers
---------

The register map, access rules and reset values are in the interface
description. All configuration is written on `clk_reg` and copied to the
core as one set (below), so a handshake is judged either wholly by the old
settings or wholly by the new ones.

Clocks
------

=========== ========== ============================================
clock       frequency  drives
=========== ========== ============================================
clk_core    115 MHz    capture, compressors, FIFOs, packer, port A
                       of the frame buffers, core settings
clk_mac     125 MHz    frame output, port B of the frame buffers
clk_reg     50 MHz     register block
=========== ========== ============================================

The three clocks are mutually asynchronous. Scan shift runs all three at
50 MHz. Clock gates (`btu_clock_gate`) are placed on the history and
capture groups of each channel, on each entry of the event queues, the
history and the prefetch buffers (an entry is loaded only when written, so
its flops need no hold multiplexer), on the core settings, the packer and
each register group. Their test enable is `scan_en`.

Crossings and handshakes
~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing is a level through `btu_sync` (two flops, no reset). Data that
crosses is held in flops that no reset clears, loaded only while its
handshake is idle, and sampled on the other side only while the handshake
holds it stable. No reset loads them: the configuration's holding flops load
only with the register reset released and the core's acknowledge of a
request cut by it seen low, the status snapshot only with the core reset
released, and a buffer's length and sequence bits only when the buffer is
taken back (below). Every handshake is four-phase: request rises, acknowledge
rises, request falls, acknowledge falls.

================ ================= ============================================
handshake        direction         held data
================ ================= ============================================
configuration    reg to core       every setting (control, filters, MAC
                                   addresses, EtherType, limit, interval)
flush            reg to core       none
status           core to reg       drop counts, frame count
configuration    core to reg       none (a level, raised after a core reset)
wanted
buffer b (0, 1)  core to mac       frame length and sequence bits 1:0
================ ================= ============================================

Configuration. A register write marks the settings changed. While the
configuration handshake is idle and the settings are marked changed, the
register side loads the holding flops from the registers, clears the mark and
raises the request. The core loads all its copies from the holding flops in
one cycle and acknowledges. A write that arrives during a transfer takes
effect in the next transfer.

Status. The register side requests status continuously. The core loads the
status holding flops on each request; the register side copies them into its
status registers when it sees the acknowledge. A status read is therefore a
snapshot of the core at most about 500 ns old.

Buffers. For each frame buffer the core drives a full level, and the frame
output drives a reading level and a sent level. The core loads the buffer's
length and sequence bits, then raises full. The frame output, on seeing full,
raises reading, sends the frame, then raises sent and lowers reading in the
same cycle. The core, on seeing sent, lowers full; the frame output, on seeing
full low, lowers sent. The core reuses the buffer only after it has seen sent
rise and fall, or, after a core reset, when reading and sent are both low.

Resets
~~~~~~

`rst_core_n`, `rst_mac_n` and `rst_reg_n` are active low, asserted
asynchronously and released through `btu_reset_sync` (two flops) in their own
domain. In `test_mode` each reset comes straight from its port. The clocks run
during reset. The frame buffers' port B controls and read-pin registers are
reset synchronously, in assertion too, so that an asynchronous reset never
changes an SRAM input inside its hold window during a read. No port accepts a
transfer while its domain is in reset.

A reset of one domain alone:

================ ==============================================================
reset            effect
================ ==============================================================
rst_core_n       Empties the queues, compressors and FIFOs, discards the open
                 frame, clears drop counters, the frame count and the
                 timestamp. A frame whose first word is on `fs_tdata` when
                 `rst_core_n` falls is finished. A closed frame whose first
                 word has not appeared by the seventh `clk_mac` edge after the
                 fall is discarded. Answers a configuration request that is
                 already pending, raises configuration wanted and keeps capture
                 off until a full copy of the settings has loaded. Reuses a
                 buffer only when its reading and sent levels are low. The
                 outstanding counts keep counting.
rst_mac_n        Cuts the frame on the stream (`fs_tvalid` falls without
                 `fs_tlast`). Afterwards the output sends every buffer whose full
                 level is still high again from its first word, oldest first, so
                 a frame can be repeated, identical word for word. The analyzer
                 drops a frame identical to the last one received with its
                 sequence number, since a core reset restarts the numbers at 0.
rst_reg_n        Returns every register to its reset value, drops a pending
                 flush that the core has not seen, and sends the reset settings
                 to the core once.
================ ==============================================================

The block reset is `rst_core_n` and `rst_reg_n` low together. It does what
each does alone and also clears the outstanding counts of capture, through a
reset synchronizer of its own on `clk_core` (in `test_mode` it follows
`rst_core_n`). The snooped ports must be idle for it: no transaction
outstanding when both are low, and no handshake from then until 3 `clk_core`
cycles after the first of the two is released.

Minimum reset lengths, with every clock running:

=========== =========== =================================================
reset       minimum     set by
=========== =========== =================================================
rst_core_n  16 clk_core A full level raised just before the reset must be
            cycles      seen by the output (3 clk_mac cycles), answered
                        by reading (1) and seen back in the core (3
                        clk_core cycles): about 60 ns, held twice. A status
                        acknowledge cut by the reset is seen low by the
                        register side (3 clk_reg cycles) before the core
                        loads the snapshot again.
rst_mac_n   16 clk_mac  A sent level dropped by the reset must reach the
            cycles      core and the core's answer on full must return (3
                        clk_core and 3 clk_mac cycles, about 50 ns), plus the
                        two synchronous assertion cycles of port B.
rst_reg_n   8 clk_reg   The core's acknowledge of a request cut by the reset
            cycles      must fall (3 clk_core cycles) and be seen (3
                        clk_reg cycles): about 90 ns.
=========== =========== =================================================

Test
----

Every flop is a scan flop. Eight chains never mix clocks: chains 0 to 5 on
`clk_core`, chain 6 on `clk_mac`, chain 7 on `clk_reg`, stitched by location,
none ending on the first stage of a synchronizer. In `shift` all three clocks
run at 20 ns with `scan_en` and `test_mode` at 1. The SRAMs are not scanned.

Floorplan
---------

The block is a rectangle of 2196.00 x 1689.66 um, die and core alike, fixed at
RTL freeze. It was sized from the standard-cell area measured at the floorplan
(872,070 um2, scan flops and ties in) and the eight SRAMs of 685.49 x
219.77 um (1,205,201 um2), at 56% utilization and an aspect ratio of 1.3 to 1.
The width is the square root of 1.3 times the core area (3,709,412 um2),
rounded up to the 0.48 um site, and the height is the core area over the
width, rounded up to the 3.78 um row. The six trace FIFOs form a
column of three facing pairs 630 um from the west edge, flush with the north
and south edges, with a channel of about 122 um for each AXI port's pin
registers. Capture and compression of each port sit in the west strip at the
height of their pair. The frame buffers form a facing pair around a 130 um
channel that holds the packer, in the north-east corner, level with the `mot`
pair. They stood level with the `dsp` channel until run route-10g showed that
the pair closed the east half's north-south routes there; the outline did
not change.
The derivation of every size, the regions and their densities, the pins and
the power grid are in the chapter "Floorplan, clocks and power grid".

RTL freeze
----------

The RTL is frozen at commit a8d725f, with `HIST_DEPTH` 2, and the outline
above is fixed from then on. A later RTL change needs a reason from a report,
a review or a failing test, and is listed here.

============== =================================================================
unit           change and reason
============== =================================================================
btu_capture    The distance to the previous written event is counted per
               channel (two 16-bit halves with a registered carry, saturating
               at 2^31) instead of subtracting the 32 low timestamp bits of the
               two events. The subtraction was a borrow chain of about 30
               cells, 5.8 ns with no wire, and held every remaining setup
               miss of run route-13 (-0.892 ns at global route, 30 endpoints).
               Beyond 2^48 idle cycles the far bit is now set where the
               modulo difference would have cleared it.
btu_config     The flush start leaves through a register, so that it reaches
               the packer one cycle later and fans out to the 60 flush marks
               from among them. Combinational, it crossed the block on
               repeater chains and was the worst path of run route-12
               (-1.300 ns) and, after the timing ECO round, of run route-14e
               (-1.850 ns). A flush marks the records published up to one
               cycle later than before.
btu_compressor A change of a channel's enable keeps the time-record state
               while a time record coded for the head event waits for that
               event to be coded, for as long as the record waits in the
               serializer. Clearing it gave the same event a second time
               record (the latency assertion in the ECO lockstep run and the
               enable-fall run of the latency testbench for a wait of up to
               two cycles; the bench's stall run for a wait behind a full
               FIFO).
btu_capture    The outstanding counts and the handshake registers that feed
               them are cleared by the block reset alone, through a reset
               synchronizer of their own, and keep counting through a core
               reset alone. Cleared by the core reset, they missed the
               responses of transactions issued before it, and later
               addresses were flagged quiet with transactions outstanding
               (the bench's resets run).
btu_regs       The configuration's holding flops do not load during a
               register reset, nor btu_config's status snapshot during a core
               reset. Each reloaded on every edge of the reset while the other
               side could still sample it (the crossing-reset check).
btu_packer     A flush mark takes the pending count less one from the pending
               count alone, and the pop of that cycle only selects it, in
               place of subtracting the pop from the count. The same values
               are marked: a Yosys equivalence proof of the packer before and
               after the change (clock gate taken as a wire, 477 points)
               passed in a scratch run that make test does not repeat; the
               bench and sign-off's equivalence check run on the new RTL. The
               grant register reached the mark through the
               ten-bit borrow chain, which the placement put south of frame
               buffer 0 between the packer's own registers north of it, and
               was the worst path of run route-17e (-1.076 ns at sign-off,
               5 endpoints, u_packer.grant[5] to u_packer.marked[59]).
============== =================================================================
