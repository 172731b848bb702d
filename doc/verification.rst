Verification plan
=================

The behaviour of `btu` is checked at its ports by one self-checking
testbench, written from the interface description, and by a few smaller
benches that measure what the testbench cannot see from the ports in a
short run. A Python model of record coding, decoding and framing comes
first and has its own tests. `signoff` runs the testbench on the RTL and on
both netlists, and draws mutants and measures coverage with it.

Top-level testbench
-------------------

The testbench drives the three snoop ports, the register port and
`fs_tready`, decodes every frame on the stream as an analyzer would, and
compares the records with the handshakes that it drove, cycle numbers
included. Each run is named by its plusargs and ends with `BENCH PASS` only
when every check ran.

================ ==============================================================
run              main subject
================ ==============================================================
workload         sustained traffic on all channels, the packer's words per
                 cycle (`FIGURE packer_words_per_cycle`) and the activity for
                 power
stream           random MAC addresses and payload limits, random and
                 one-in-four `fs_tready`
regs             reset values, stored bits, unmapped numbers, the four-phase
                 register handshake
overflow         bursts that overrun the event queue, with each drop predicted
records          every record format and delta field boundary, time records
                 at an interval of 1, the latency bound
filters          address filters, and no response record while a filter is on
flush            flush with nothing to send, while both buffers are full, and
                 at the payload limits 0, 2, 3, 371 and 372; in every run a
                 frame closes for flush only while a flush is pending, at most
                 one for each write
stall            a stalled stream that fills both frame buffers and a FIFO,
                 tracing stopped and started while events wait in that FIFO's
                 queue, then a new event on the channel; a time record waiting
                 behind a full FIFO while the channel closes
resets           quiet flags across a core reset alone and a block reset, then
                 each reset alone in mid-traffic, at its minimum length
reset_settings   a core reset in each cycle of a settings transfer
reset_buffers    core and MAC resets in each cycle of a buffer hand-over
resets seed 3    the resets run with another random draw
================ ==============================================================

Time records after a closure
----------------------------

The first record that a channel codes after its enable rises is preceded by a
time record, and that record can belong to an event queued before the enable
fell (HASE-BTU interface, section "Settings"). The testbench cannot see when a
record is coded, so it demands a time record ahead of an event only when the
channel was closed for certain after the later of two cycles: the previous
event's handshake, and the cycle at which the frame holding the channel's last
time record began on the stream, since that time record was coded before then.
Where the closure may have come later, the time record is allowed but not
demanded. A time record coded before the closure whose frame left after the
closure began therefore also lifts the demand for the next event.

The stall run reaches the case. Four events of the `cpu` read channel wait in
its queue behind the full FIFO while tracing is stopped and started again. Once
the stream runs, the oldest of them takes the time record of the reopening,
and a new event follows. The run requires six records on that channel since
its last time record (the four queued events, the new event and the final
probe), so it fails if the case is not reached. Run `test=stall` with the
testbench of commit f49630f and the scoreboard (tb/btu_tb_pkg.sv) of commit
3ee43f2, which opened the window at the previous handshake alone, reports::

    error at 644124.700 ns: channel 0: no time record before address 0x4f002000 len 0 id 3 at cycle 73469 after 4 event records (interval 256)
    BENCH FAIL (1 errors)

The same run passes with the scoreboard of commit e350590. The reset run with
its draws shifted by one (the settings draw of the first ECO bench patch,
commit 7ee0170, put into the base testbench) failed at seed 2 from a zero
start with the old scoreboard, on a response record of channel 0 at cycle
21756, and passes at seeds 1 to 5 with the new one. That variant is not
committed, and the committed reset runs keep their seeds.

`make test-bench` on commit f49630f passed the bench (all twelve runs),
coverage (799 of 801 lines, 379 of 380 branches) and mutants (26 of 30, and 20
of 20 in control logic). Every drawn mutant fell as on commit 3ee43f2, with the
same run catching it and the same four survivors, so the new event adds no
kill.

Quiet flags across resets
-------------------------

The testbench keeps each channel's outstanding count as the specification
defines it (HASE-BTU specification, section "Capture"), as a range of a
lowest and a highest value. The count runs through a core reset alone and
is cleared only while the block reset is asserted, which is `rst_core_n`
with `rst_reg_n` low, or `rst_core_n` alone in `test_mode`. A handshake in
the three `clk_core` cycles after the block reset is released may or may not
be counted, so it widens the range. An address record must carry quiet 1
when the highest value is 0 and quiet 0 when the lowest value is above 0.

The resets run begins with three directed cases on all six channels:

* an address (ARID 1, 0x1000) left open across a core reset of 16 cycles,
  then after 2.5 us a second address of the same ID, which must not be
  quiet, and the responses of both;
* a core reset whose three release cycles carry an address each and the
  response of a transaction issued before the reset, with addresses after it
  that must not be quiet until the last of those transactions has ended;
* addresses left unanswered, as a bus reset leaves them, then the block
  reset with idle ports, after which the first address is quiet.

With the RTL of commit ad7d762, which cleared the counts at every core
reset, the resets run reports::

    error at 7940.700 ns: channel 0: quiet flag 1 for address 0x00002000 len 0 id 1 at cycle 797, expected 0

on every channel, and the same for the last address of the release train
(0x00003080) and for the address 0x00005000.

Time record behind a full FIFO
------------------------------

At the end of the stall run the stream is held while the `dsp_rd` channel
receives 220 response handshakes with `TIME_INTERVAL` at 1 and
`PAYLOAD_LIMIT` at 40. Both frame buffers and the FIFO fill, the queue holds
events and the record that waits in the serializer is often a time record
coded for the head event. `CONTROL.ENABLE` is then cleared, and in a second
round shifted by one word the channel's enable bit alone, before the stream
is released. The scoreboard fails on two time records of a channel with no
event record between them. The RTL of commit ad7d762 fails both rounds, the
first at 667404.7 ns with "channel 2: two time records in a row".

`make test-bench` on commit 43bc932, which adds both cases, passed the bench
(all twelve runs, 34.1 s of simulation), coverage (800 of 802 lines, 381 of
382 branches) and mutants (26 of 30, and 20 of 20 in control logic), with the
four survivors listed among the known gaps in the README. The two drawn
mutants of the block reset, a lost reset in its synchronizer and an inverted
`test_mode` term, are caught by the overflow and reset_settings runs.

Own benches and checks
----------------------

==================== =================================================== ==========================
check                what it shows                                       bad input that must fail
==================== =================================================== ==========================
check-latency        every record of an idle channel is in its FIFO      one more register stage in
                     within 8 cycles of its handshake                    the FIFO write path
check-enable-fall    one time record per event, and the 8-cycle bound,   the compressor of the
                     when a settings load clears the enables 0 to 7      freeze, which sends a
                     cycles after the last handshake                     second time record
check-distance       the time record at a distance of 2^31 cycles, and   the distance count one
                     timestamps across 2^32 and 2^48                     cycle early, and one late
check-xprop          no control output unknown after each reset          a `reg_req` left unknown
                     (four-state simulation)
check-scan           every chain of the final netlist shifts a pattern   a cut chain
                     end to end
check-port-b         the frame buffers' port B controls reset            an asynchronous port B
                     synchronously                                       control
check-crossing-reset held data of every crossing stays unchanged while   the RTL of commit ad7d762
                     the other side can sample it, with a reset of
                     either side in each cycle of its handshake
==================== =================================================== ==========================

The layout checks (floorplan targets, SRAM clock lead, TopMetal2 spacing)
are described with the floorplan.

Distance boundary bench
-----------------------

A time record goes ahead of an event whose distance to the previous record
of its channel is 2^31 cycles or more. Such a gap is 18.7 s of simulated
time, so the distance bench skips idle time instead of waiting for it. At a
falling edge of `clk_core`, while every channel is idle, it adds the same
number of cycles to the timestamp counters (`u_timestamp`) and to every
channel's distance count (`since_low`, `since_high`), saturating the count
at 2^31 and setting each registered carry as its counter implies. The design
then holds the state that it would have reached after that many idle
cycles. Each channel gets one event at a distance of 2^31 - 1, 2^31 and
2^31 + 1, and two of these rounds make the timestamp cross 2^32 and 2^48 by
counting through its own carries. At 2^31 - 1 the event carries a delta
word of exactly 2^31 - 1 and no time record; at 2^31 and above a time record
with the event's full timestamp goes first and the event follows with a
delta of 0. Every decoded timestamp must equal the cycle at which the bench
sampled the handshake plus the skipped cycles.

The bench presets state by hierarchical names, so it runs on the RTL only.
Its limits are listed with the other known gaps in the README.

Enable-fall run
---------------

The record-latency bench has a second run (`+enable_fall`) for the case in
which tracing or a channel enable falls while an event is being coded. It
sets `TIME_INTERVAL` to 1, so that every event carries a time record, and
drives one handshake on every channel each 8 cycles until a settings load
clears the enables. The train stops at the load, so every handshake is
traced. The 64 loads clear `CHANNEL_ENABLE` and `ENABLE` in turn, and each
distance from 0 to 7 cycles between the last handshake and the load must
occur. Every event must be coded with exactly one time record and reach
its FIFO within the bound, with the compressor's own assertions enabled.
The RTL of the freeze failed this run at distances 0 and 1 with a second
time record (design review CR-3), and check-enable-fall-bad runs it on that
compressor, which must fail.

Crossing-reset bench
--------------------

Data that crosses between clocks is held in flops that no reset clears and
is loaded only while its handshake is idle (HASE-BTU specification, section
"Crossings and handshakes"). RTL simulation resolves a race between a load
and a sampling edge cleanly, so the crossing-reset bench (tests/crossing/)
watches the held data itself. It reads the design's internal signals and
runs on the RTL only.

============= ========================== ================================ =================
crossing      held data                  other side can sample while      resets
============= ========================== ================================ =================
configuration `u_regs.hold_*`            `config_request`, the core's two `rst_reg_n`,
                                         synchronizer flops or            `rst_core_n`
                                         `config_request_seen` is high
status        `u_config.status_*`        `status_ack`, the register       `rst_core_n`,
                                         side's two synchronizer flops    `rst_reg_n`
                                         or `status_ack_seen` is high
buffer b      `u_packer.buffer_length_b` `buffer_full[b]`, the output's   `rst_core_n`,
              and `buffer_sequence_b`    two synchronizer flops or        `rst_mac_n`
                                         `full_seen[b]` is high
============= ========================== ================================ =================

The bench reads each value just before every edge of the clock that loads
it, and a load at one edge counts as a fault when the other side could
sample the data just before that edge. Each trial starts a handshake (a
`PAYLOAD_LIMIT` write, the rise of the status request, or a flush write that
closes a frame of one or two records) and asserts one reset at its minimum
length a whole number of its own clock cycles later, at two phases for
`clk_core` and `clk_mac` and four for `clk_reg`. The offsets cover the whole
handshake: 12 `clk_reg` or 28 `clk_core` cycles for the configuration and
the status loop, 40 `clk_core` or `clk_mac` cycles for a buffer, 368 trials
in all. Every pair of crossing and reset must have reset the design while
the other side could sample and must have changed its held data at least
ten times, or the bench fails.

check-crossing-reset-bad applies tests/cases/repairs_revert.patch, which
restores the RTL of commit ad7d762, and must fail on the configuration with
`rst_reg_n` and on the status with `rst_core_n`, and nowhere else. That RTL
reloaded the holding flops at every `clk_reg` edge of a register reset and
the status snapshot at every `clk_core` edge of a core reset::

    ERROR configuration: u_regs.hold_* changed at the clk_reg edge of 6830.000 ns while the core could load them, rst_reg_n asserted 1 clk_reg cycles and 12.0 ns after reg_ack of the PAYLOAD_LIMIT write at 6790.000 ns
    ERROR status: u_config.status_* changed at the clk_core edge of 102617.149 ns while the register side could copy them, rst_core_n asserted 2 clk_core cycles and 3.7 ns after the rise of status_request at 102590.000 ns

It gives 4 faults on the configuration and 45 on the status. The buffer
crossing has none on either RTL.
