diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-30 00:05:06.453265827 +0000
+++ b/doc/interface.rst	2026-12-30 00:05:09.112471382 +0000
@@ -133,8 +133,9 @@
 0      ENABLE           0     tracing enabled
 1      FLUSH            0     write 1 to request a flush; reads 1 while a
                               flush is pending or held
-2      IDLE_CLOSE       0     reserved in the base revision (reads 0); the
-                              functional ECO revision stores it
+2      IDLE_CLOSE       0     close a frame of 64 or more payload words
+                              after 32 idle cycles (reserved and read as 0
+                              in the base revision)
 13:8   CHANNEL_ENABLE   0x3F  one bit per channel
 18:16  RESPONSE_ENABLE  0x7   one bit per port: trace responses
 ====== ================ ===== ===============================================
@@ -244,6 +245,14 @@
 payload equals the limit                    frame closes, reason full            next cycle
 granted record does not fit                 frame closes, reason full; record    next cycle
                                             opens the next frame
+CONTROL.IDLE_CLOSE = 1 and 32 idle edges    an open frame of 64 or more payload  next cycle
+                                            words closes, reason idle (an edge
+                                            is idle when no trace FIFO or
+                                            prefetch buffer holds a word)
+CONTROL.IDLE_CLOSE written 1                such a frame that has been idle for  at most 1 us
+                                            32 edges closes, reason idle
+full, flush and idle close in one cycle     one close; reason full before flush  none
+                                            before idle
 payload limit changed while a frame is open the new limit applies to the next    at most 1 us
                                             record granted; if the payload
                                             already exceeds it, the frame
@@ -255,6 +264,12 @@
 both buffers closed and unsent              packer waits; FIFOs fill             none
 =========================================== ==================================== ====================
 
+With `CONTROL.IDLE_CLOSE` set and no other traffic, a frame of 64 or more
+payload words closes for idle unless a later record joins it. A later record
+joins the frame when its handshake comes at most 37 cycles after that of the
+frame's last record, both of one word. A two-word last record adds 3 cycles,
+and a two-word later record takes 1 away.
+
 Flush
 ~~~~~
 
@@ -263,8 +278,7 @@
 =========================================== ==================================== ====================
 write CONTROL.FLUSH = 1                     FLUSH reads 1 until every record     none
                                             published before the write has left
-                                            in a closed frame (reason flush or
-                                            full)
+                                            in a closed frame (any close reason)
 flush with nothing to send                  FLUSH returns to 0                   at most 1 us
 flush while the output holds both buffers   flush stays pending until a buffer   none
                                             is free and the frame has closed
@@ -291,7 +305,8 @@
                                             specification (section "Resets")
 rst_core_n released                         tracing resumes after the settings   at most 2 us
                                             are copied again; sequence numbers
-                                            restart at 0
+                                            restart at 0; no idle close until
+                                            the settings are copied again
 rst_reg_n low                               reg_ack low                          asynchronous
 rst_reg_n released                          registers hold reset values and the  at most 1 us
                                             core uses them
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst	2026-12-30 00:05:06.460870338 +0000
+++ b/doc/specification.rst	2026-12-30 00:05:06.474102171 +0000
@@ -12,7 +12,10 @@
 SRAMs. The behaviour seen at the ports and registers, with every cause, effect
 and delay that a testbench checks, is given in the interface description
 (HASE-BTU interface). This document gives the structure, the formats, the
-clocks and resets, and the floorplan.
+clocks and resets, and the floorplan. It describes the functional ECO
+revision, signed off as `btu_eco`, which adds one rule for closing a frame
+after a pause in the traffic (section "Packer and frames") and the enable bit
+`CONTROL.IDLE_CLOSE` to the base revision `btu`.
 
 Overview
 --------
@@ -259,7 +262,9 @@
 frame buffer is free. The packer first writes the seven header words, then the
 records. A frame closes when its payload equals the payload limit, or when the
 granted record does not fit in the rest of it (the record then opens the next
-frame), or for a flush. At close the packer writes header word 5 again with
+frame), for a flush, or after a pause in the traffic (idle close, below). The
+payload is the number of record words written into the frame, header words
+not counted. At close the packer writes header word 5 again with
 the payload word count, the close reason and the lost flag, then hands the
 buffer to the frame output. This costs one cycle per frame. The payload limit
 is `PAYLOAD_LIMIT` clamped to 3 to 371 words, so a frame holds at most 378
@@ -272,10 +277,34 @@
 
 Flush. A flush request marks, for each FIFO, the records published before
 it. The flush completes when every marked record has been written into a frame
-and that frame has closed (close reason flush), or at once when no marked
-record remains and the open frame is empty. A flush written while another is
-pending is held and starts when the first completes, and a flush written
-while one is held joins it.
+and that frame has closed, whatever its close reason, or at once when no
+marked record remains and the open frame is empty. A flush written while
+another is pending is held and starts when the first completes, and a flush
+written while one is held joins it.
+
+Idle close. The packer keeps an idle count of the edges at which no channel
+has a word waiting, as the packer sees its FIFOs and prefetch buffers: a
+record of n words waits from the second edge after it is published (edge
+6 + n after its handshake on an idle channel) until the second edge after its
+last word has been moved into a frame. At every `clk_core` edge at which no
+word waits the count goes up by one and saturates at 32, and at every other
+edge it returns to 0. A frame closes with close reason idle when all of these
+hold:
+
+* a frame is open and its payload is 64 words or more;
+* the idle count is 32;
+* the core copy of `CONTROL.IDLE_CLOSE` is 1.
+
+The count runs whatever the enable says, so setting `CONTROL.IDLE_CLOSE`
+while such a frame has already been idle for 32 cycles closes it in the
+cycle after the core loads the new setting. The close takes one cycle like
+any other: header word 5 is written again, the buffer is handed to the frame
+output, and the frame count and sequence number advance. With a payload limit
+below 64 the full rule always closes the frame first, so no frame closes for
+idle.
+
+When more than one close holds in one cycle, full takes precedence over
+flush, and flush over idle, and the close reason names the rule that won.
 
 Frame output
 ~~~~~~~~~~~~
@@ -369,7 +398,7 @@
 first byte on the wire. A frame is seven header words followed by up to the
 payload limit (3 to 371 words) of records. A frame closed by a flush, or
 because the next record does not fit, can hold fewer words than the limit,
-down to one.
+down to one. A frame closed for idle holds at least 64.
 
 ====== ==================================================================
 word   content (bytes in wire order)
@@ -389,9 +418,9 @@
 the address. The sequence number counts frames closed since the core reset,
 from 0. The open timestamp is the timestamp of the cycle in which header word
 0 is written. Close reasons: 1 full (limit reached or next record does not
-fit), 2 flush, 3 idle (functional ECO revision only). The lost flag is set
-when any record in the frame has its lost flag set. Frames shorter than 60
-bytes (a flush of little data) are padded by the MAC.
+fit), 2 flush, 3 idle. The lost flag is set when any record in the frame has
+its lost flag set. Frames shorter than 60 bytes (a flush of little data) are
+padded by the MAC.
 
 Registers
 ---------
@@ -482,24 +511,28 @@
 reset            effect
 ================ ==============================================================
 rst_core_n       Empties the queues, compressors and FIFOs, discards the open
-                 frame, clears drop counters, the frame count and the
-                 timestamp. A frame whose first word is on `fs_tdata` when
-                 `rst_core_n` falls is finished. A closed frame whose first
-                 word has not appeared by the seventh `clk_mac` edge after the
-                 fall is discarded. Answers a configuration request that is
-                 already pending, raises configuration wanted and keeps capture
-                 off until a full copy of the settings has loaded. Reuses a
-                 buffer only when its reading and sent levels are low. The
-                 outstanding counts keep counting.
+                 frame, clears drop counters, the frame count, the timestamp
+                 and the idle count, and turns the core copy of
+                 `CONTROL.IDLE_CLOSE` off until the next settings load, like
+                 the other enables. A frame whose first word is on `fs_tdata`
+                 when `rst_core_n` falls is finished. A closed frame whose
+                 first word has not appeared by the seventh `clk_mac` edge
+                 after the fall is discarded. Answers a configuration request
+                 that is already pending, raises configuration wanted and keeps
+                 capture off until a full copy of the settings has loaded.
+                 Reuses a buffer only when its reading and sent levels are low.
+                 The outstanding counts keep counting.
 rst_mac_n        Cuts the frame on the stream (`fs_tvalid` falls without
                  `fs_tlast`). Afterwards the output sends every buffer whose full
                  level is still high again from its first word, oldest first, so
                  a frame can be repeated, identical word for word. The analyzer
                  drops a frame identical to the last one received with its
                  sequence number, since a core reset restarts the numbers at 0.
+                 The idle count and `CONTROL.IDLE_CLOSE` are not changed.
 rst_reg_n        Returns every register to its reset value, drops a pending
                  flush that the core has not seen, and sends the reset settings
-                 to the core once.
+                 to the core once, so the core copy of `CONTROL.IDLE_CLOSE`
+                 becomes 0.
 ================ ==============================================================
 
 The block reset is `rst_core_n` and `rst_reg_n` low together. It does what
