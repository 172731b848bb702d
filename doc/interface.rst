HASE-BTU interface
==================

This chapter gives what is seen at the ports and registers of `btu`: each
behaviour as a cause and its effect, with the delay between them, and the
outcome wherever two requests meet on one address or resource. Structure and
formats are in the specification (HASE-BTU specification, sections "Record
formats" and "Frame format").

Ports
-----

Snoop ports, west edge, `clk_core`, for each port P in `cpu`, `dsp`, `mot`
(117 per port). All are inputs.

==================== ====== ===========================================
port                 width  meaning
==================== ====== ===========================================
snp_P_arvalid        1      AR valid
snp_P_arready        1      AR ready
snp_P_araddr         32     AR address
snp_P_arlen          8      AR burst length
snp_P_arid           6      AR ID
snp_P_rvalid         1      R valid
snp_P_rready         1      R ready
snp_P_rid            6      R ID
snp_P_rresp          2      R response
snp_P_rlast          1      R last beat
snp_P_awvalid        1      AW valid
snp_P_awready        1      AW ready
snp_P_awaddr         32     AW address
snp_P_awlen          8      AW burst length
snp_P_awid           6      AW ID
snp_P_bvalid         1      B valid
snp_P_bready         1      B ready
snp_P_bid            6      B ID
snp_P_bresp          2      B response
==================== ====== ===========================================

Frame stream, east edge, `clk_mac`:

============ ====== ========= =========================================
port         width  direction meaning
============ ====== ========= =========================================
fs_tdata     32     out       frame word, byte 0 in bits 7:0
fs_tvalid    1      out       word valid
fs_tlast     1      out       last word of a frame
fs_tready    1      in        the MAC takes the word
============ ====== ========= =========================================

Register port, south edge, `clk_reg`:

============ ====== ========= =========================================
port         width  direction meaning
============ ====== ========= =========================================
reg_req      1      in        access request
reg_we       1      in        1 write, 0 read
reg_addr     8      in        register number (one 32-bit register each)
reg_wdata    32     in        write data
reg_ack      1      out       access done
reg_rdata    32     out       read data, valid while reg_ack is high
============ ====== ========= =========================================

Clocks, resets and test:

============ ========= ======= ==========================================
port         direction edge    meaning
============ ========= ======= ==========================================
clk_core     in        west    core clock, 115 MHz
rst_core_n   in        west    core reset, active low, asynchronous
clk_mac      in        east    MAC clock, 125 MHz
rst_mac_n    in        east    MAC-side reset, active low, asynchronous
clk_reg      in        south   register clock, 50 MHz
rst_reg_n    in        south   register reset, active low, asynchronous
test_mode    in        south   1 in scan test: resets come from the ports
scan_en      in        south   1 shifts the scan chains
scan_in      8 in      south   chain inputs
scan_out     8 out     south   chain outputs
============ ========= ======= ==========================================

In functional use `test_mode` and `scan_en` are held at 0.

Register port
-------------

The port uses a four-phase handshake on `clk_reg`. The SoC raises `reg_req`
with `reg_we`, `reg_addr` and `reg_wdata` stable and holds them until
`reg_ack` is high. The block performs the access once and raises `reg_ack`
two `clk_reg` edges after the edge that first samples `reg_req` high;
`reg_rdata` is valid from the same edge. `reg_ack` stays high until the block
samples `reg_req` low and falls at the next edge. The SoC starts the next
request only after `reg_ack` has fallen. A request is not answered while
`rst_reg_n` is low or during the two edges of its release; it is answered
afterwards if `reg_req` is still high.

Reads of an unmapped register return 0; writes to it and to read-only fields
are ignored.

Register map
~~~~~~~~~~~~

======= ================= ====== =========== =================================
number  name              access reset       fields
======= ================= ====== =========== =================================
0x00    CONTROL           RW     0x0007_3F00 see below
0x01    STATUS            RO     see below   see below
0x02    PAYLOAD_LIMIT     RW     0x0000_0173 8:0 payload words, clamped to
                                             3 to 371 when used
0x03    TIME_INTERVAL     RW     0x0000_0100 15:0 event records between time
                                             records (0 acts as 1)
0x04    MAC_DST_HIGH      RW     0x0000_FFFF 15:0 destination bits 47:32
0x05    MAC_DST_LOW       RW     0xFFFF_FFFF destination bits 31:0
0x06    MAC_SRC_HIGH      RW     0x0000_0200 15:0 source bits 47:32
0x07    MAC_SRC_LOW       RW     0x0000_0001 source bits 31:0
0x08    ETHERTYPE         RW     0x0000_88B5 15:0 EtherType
0x10+4k FILTER_BASE       RW     0           filter k base address
0x11+4k FILTER_LIMIT      RW     0           filter k limit address
0x12+4k FILTER_ENABLE     RW     0           bit 0 filter k enabled
0x30+c  DROP_COUNT        RO     0           15:0 events dropped on channel c
0x38    FRAME_COUNT       RO     0           31:0 frames closed since core
                                             reset, wrapping at 2^32
======= ================= ====== =========== =================================

Filter k, for k from 0 to 5, is filter k mod 2 of port k / 2 (0 cpu,
1 dsp, 2 mot); for example filter 3 is the second filter of the DSP port.
Only bits that the table names are stored; other bits read 0.

CONTROL fields:

====== ================ ===== ===============================================
bits   field            reset meaning
====== ================ ===== ===============================================
0      ENABLE           0     tracing enabled
1      FLUSH            0     write 1 to request a flush; reads 1 while a
                              flush is pending or held
2      IDLE_CLOSE       0     reserved in the base revision (reads 0); the
                              functional ECO revision stores it
13:8   CHANNEL_ENABLE   0x3F  one bit per channel
18:16  RESPONSE_ENABLE  0x7   one bit per port: trace responses
====== ================ ===== ===============================================

STATUS fields:

====== ================ =====================================================
bits   field            meaning
====== ================ =====================================================
0      FLUSH_PENDING    equals CONTROL.FLUSH
1      SETTINGS_PENDING written settings not yet loaded by the core
11:8   HIST_DEPTH       the build's history depth
31:24  VERSION          1
====== ================ =====================================================

DROP_COUNT and FRAME_COUNT are snapshots of the core taken at most 500 ns
before the read.

Behaviour
---------

Each row gives a cause, its effect and the delay. A cycle without a clock
name is a `clk_core` cycle. Delays from a register write count from the
rising edge of `reg_ack`.

Settings
~~~~~~~~

=========================================== ==================================== ====================
cause                                       effect                               delay
=========================================== ==================================== ====================
write to a setting register                 the core uses the new value          at most 1 us
write during a settings transfer            taken by the next transfer           at most 2 us
two writes before the transfer              both take effect in one transfer,    at most 2 us
                                            never one without the other if
                                            both were written before it began
filter changed in mid-traffic               each handshake is judged wholly by   as above
                                            the old or wholly by the new
                                            settings
CONTROL.ENABLE or a channel enable falls    no new event is queued on the        at most 1 us
                                            channel; queued events are still
                                            coded and sent
CONTROL.ENABLE or a channel enable rises    the channel's first record is        as above
                                            preceded by a time record
=========================================== ==================================== ====================

When an event queued before the enable fell is coded after it rose, its
record is the channel's first record after the rise and carries the time
record, and the first event sampled after the rise gets none for this cause.
The compressor clears its time-record state when the enable changes and
cannot tell how long a queued event has waited, so the time record goes to
the next record that it codes.

Tracing
~~~~~~~

=========================================== ==================================== ====================
cause                                       effect                               delay
=========================================== ==================================== ====================
traced AR or AW handshake                   address record (hit or miss) in the  written to the FIFO
                                            channel's FIFO                       within 8 cycles when
                                                                                 the queue was empty
R handshake with rlast or rresp not OKAY    response record if responses are     as above
                                            enabled and no filter is on the port
R handshake with rlast low and OKAY         nothing                              none
B handshake, responses enabled, no filter   response record with last = 1        as above
AR and traced R in one cycle                address record, then response        address as above;
                                            record (address first)               response after it
queue full at a handshake                   event dropped, DROP_COUNT + 1, next  drop at edge 2
                                            event record of the channel has
                                            lost = 1
FIFO full                                   compressor stops; queue fills;       none
                                            later events dropped
event after TIME_INTERVAL event records     time record first, stamped with the  within 8 cycles
                                            event's timestamp; event record
                                            follows with delta 0 and an empty
                                            history
first event after an enable rises           as above                             as above
event with a delta of 2^31 cycles or more   as above                             as above
address event that hits the history         hit record naming the lowest valid   as above
                                            entry of equal length within -128
                                            to +127 bytes; the entry takes the
                                            new address
hit on an entry written one cycle before    matched against the history as the   no stall
                                            previous event left it
=========================================== ==================================== ====================

Timestamps count `clk_core` cycles. Every event carries the timestamp of the
edge that sampled its handshake, and a record's delta is that value minus the
previous record's, so the deltas between a channel's records equal the cycles
between their handshakes exactly. Timestamp 0 belongs to the second
`clk_core` edge that samples `rst_core_n` high.

Frames
~~~~~~

=========================================== ==================================== ====================
cause                                       effect                               delay
=========================================== ==================================== ====================
records waiting, a frame buffer free        frame opens; header, then records    next cycle; header
                                            in round-robin channel order, one    word 0 of a frame
                                            word per cycle                       opened by a lone
                                                                                 one-word record on
                                                                                 an idle block is
                                                                                 written 10 cycles
                                                                                 after its handshake
payload equals the limit                    frame closes, reason full            next cycle
granted record does not fit                 frame closes, reason full; record    next cycle
                                            opens the next frame
payload limit changed while a frame is open the new limit applies to the next    at most 1 us
                                            record granted; if the payload
                                            already exceeds it, the frame
                                            closes
frame closed                                frame sent on the stream, oldest     at most 40 cycles of
                                            first, one word per clk_mac cycle    clk_mac to the first
                                            while fs_tready is high              word
fs_tready low                               fs_tdata, fs_tvalid, fs_tlast held   none
both buffers closed and unsent              packer waits; FIFOs fill             none
=========================================== ==================================== ====================

Flush
~~~~~

=========================================== ==================================== ====================
cause                                       effect                               delay
=========================================== ==================================== ====================
write CONTROL.FLUSH = 1                     FLUSH reads 1 until every record     none
                                            published before the write has left
                                            in a closed frame (reason flush or
                                            full)
flush with nothing to send                  FLUSH returns to 0                   at most 1 us
flush while the output holds both buffers   flush stays pending until a buffer   none
                                            is free and the frame has closed
flush written while a flush is pending      held; starts when the first ends;    none
                                            a flush written while one is held
                                            joins it
flush with tracing disabled                 remaining records still sent         as above
=========================================== ==================================== ====================

Resets
~~~~~~

The effect of each reset alone is given in the specification (section
"Resets"). Seen at the ports:

=========================================== ==================================== ====================
cause                                       effect                               delay
=========================================== ==================================== ====================
rst_mac_n low                               fs_tvalid and fs_tlast low           asynchronous
rst_mac_n released, a buffer full           that frame sent again from word 0    at most 60 clk_mac
                                                                                 cycles
rst_core_n low                              no handshake traced; closed frames   asynchronous
                                            sent or discarded as given in the
                                            specification (section "Resets")
rst_core_n released                         tracing resumes after the settings   at most 2 us
                                            are copied again; sequence numbers
                                            restart at 0
rst_reg_n low                               reg_ack low                          asynchronous
rst_reg_n released                          registers hold reset values and the  at most 1 us
                                            core uses them
block reset (rst_core_n and rst_reg_n low)  as both above; the outstanding       asynchronous
                                            counts behind the quiet flag clear
=========================================== ==================================== ====================

A core reset or a register reset alone may come at any time, also in
traffic; the outstanding counts keep counting through it, so quiet flags stay
exact. The block reset needs idle snooped ports: no transaction outstanding
when both resets are low, and no handshake until 3 `clk_core` cycles after
the first of them is released. Quiet flags can be trusted from then on.

Minimum reset lengths: `rst_core_n` 16 `clk_core` cycles, `rst_mac_n` 16
`clk_mac` cycles, `rst_reg_n` 8 `clk_reg` cycles, with all clocks running.
