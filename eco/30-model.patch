diff -ruN a/model/frames.py b/model/frames.py
--- a/model/frames.py	2026-12-27 02:51:16.580149303 +0000
+++ b/model/frames.py	2026-12-27 02:51:25.568279897 +0000
@@ -10,6 +10,7 @@
 FRAME_WORDS_MAX = HEADER_WORDS + PAYLOAD_MAX
 VERSION = 1
 IDLE_CLOSE_PAYLOAD = 64
+IDLE_CLOSE_CYCLES = 32
 
 PAYLOAD_LIMIT_DEFAULT = 0x173
 DESTINATION_DEFAULT = 0xFFFF_FFFF_FFFF
@@ -140,11 +141,14 @@
 
 class Packer:
     def __init__(self, limit=PAYLOAD_LIMIT_DEFAULT, destination=DESTINATION_DEFAULT,
-                 source=SOURCE_DEFAULT, ethertype=ETHERTYPE_DEFAULT):
+                 source=SOURCE_DEFAULT, ethertype=ETHERTYPE_DEFAULT, idle_close=False):
         self.limit = limit
         self.destination = destination
         self.source = source
         self.ethertype = ethertype
+        self.idle_close = idle_close
+        self.idle_count = 0
+        self.flush_waiting = None
         self.sequence = 0
         self.open = None
         self.frames = []
@@ -159,6 +163,8 @@
             self.sequence = (self.sequence + 1) & SEQUENCE_MASK
         self.open.records.append(list(record))
         self.open.lost |= record_lost(record[0])
+        if self.flush_waiting:
+            self.flush_waiting -= 1
         if self.open.payload >= limit:
             self.close(Reason.FULL)
 
@@ -168,10 +174,62 @@
         self.open.reason = reason
         self.frames.append(self.open)
         self.open = None
+        if self.flush_waiting == 0:
+            self.flush_waiting = None
 
     def flush(self):
         self.close(Reason.FLUSH)
 
+    # A flush marks the records pushed before it and the given number still on their way. It ends
+    # with the close of the frame that holds the last of them, whatever the reason of that close.
+    def request_flush(self, waiting=0):
+        if self.flush_waiting is not None:
+            raise ValueError("a flush is already pending")
+        self.flush_waiting = waiting
+
+    @property
+    def flush_pending(self):
+        return self.flush_waiting is not None
+
+    # One clk_core edge. The closes are judged on the state left by the previous edge, then the
+    # idle count follows held, which says whether a trace FIFO or prefetch buffer holds a word.
+    # A record written at this edge is pushed after the call.
+    def edge(self, held=False):
+        frame = self.open
+        if frame is None:
+            if self.flush_waiting == 0:
+                self.flush_waiting = None
+        elif frame.payload >= clamp_limit(self.limit):
+            self.close(Reason.FULL)
+        elif self.flush_waiting == 0:
+            self.close(Reason.FLUSH)
+        elif (self.idle_close and frame.payload >= IDLE_CLOSE_PAYLOAD
+              and self.idle_count == IDLE_CLOSE_CYCLES):
+            self.close(Reason.IDLE)
+
+        if held:
+            self.idle_count = 0
+        else:
+            self.idle_count = min(self.idle_count + 1, IDLE_CLOSE_CYCLES)
+
+    def load_settings(self, limit=None, idle_close=None):
+        if limit is not None:
+            self.limit = limit
+        if idle_close is not None:
+            self.idle_close = idle_close
+
+    # rst_reg_n sends the reset settings to the core once
+    def reset_registers(self):
+        self.load_settings(PAYLOAD_LIMIT_DEFAULT, False)
+
+    # rst_core_n discards the open frame and keeps the enable off until the next settings load
+    def reset_core(self):
+        self.open = None
+        self.sequence = 0
+        self.idle_count = 0
+        self.idle_close = False
+        self.flush_waiting = None
+
 
 class Receiver:
     def __init__(self, hist_depth=4, time_interval=None, limit=None, idle_close=False):
diff -ruN a/tests/model/test_idle_close.py b/tests/model/test_idle_close.py
--- a/tests/model/test_idle_close.py	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/model/test_idle_close.py	2026-12-27 04:50:31.051978292 +0000
@@ -0,0 +1,292 @@
+import pytest
+
+from model import ChannelCoder, Frame, Kind, Packer, Reason, Receiver, Record, ResponseEvent, encode, parse_frame
+from model.frames import PAYLOAD_LIMIT_DEFAULT
+
+IDLE_CLOSE_PAYLOAD = 64
+IDLE_CLOSE_CYCLES = 32
+
+ONE = encode(Record(0, Kind.HIT, delta=1))
+TWO = encode(Record(1, Kind.MISS, address=0x4000, delta=3))
+
+
+def write(packer, records):
+    for record in records:
+        for _ in range(len(record)):
+            packer.edge(held=True)
+        packer.push(record)
+
+
+def idle(packer, cycles):
+    for _ in range(cycles):
+        packer.edge()
+
+
+def closes(packer):
+    return [(frame.payload, frame.reason) for frame in packer.frames]
+
+
+# payload and idle thresholds
+
+@pytest.mark.parametrize("words,closed", [(63, False), (64, True), (65, True)])
+def test_payload_threshold(words, closed):
+    packer = Packer(idle_close=True)
+    write(packer, [ONE] * words)
+    idle(packer, 200)
+    assert (packer.open is None) == closed
+    assert closes(packer) == ([(words, Reason.IDLE)] if closed else [])
+
+
+def test_close_in_the_cycle_after_the_count_reaches_32():
+    packer = Packer(idle_close=True)
+    write(packer, [ONE] * IDLE_CLOSE_PAYLOAD)
+    idle(packer, IDLE_CLOSE_CYCLES)
+    assert packer.idle_count == IDLE_CLOSE_CYCLES
+    assert packer.open is not None
+    packer.edge()
+    assert closes(packer) == [(64, Reason.IDLE)]
+    assert packer.idle_count == IDLE_CLOSE_CYCLES
+
+
+@pytest.mark.parametrize("cycles,same_frame", [(31, True), (32, False)])
+def test_idle_cycles_before_the_next_record(cycles, same_frame):
+    packer = Packer(idle_close=True)
+    write(packer, [ONE] * IDLE_CLOSE_PAYLOAD)
+    idle(packer, cycles)
+    write(packer, [TWO])
+    if same_frame:
+        assert packer.frames == []
+        assert packer.open.payload == 66
+    else:
+        assert closes(packer) == [(64, Reason.IDLE)]
+        assert packer.open.payload == 2
+        assert packer.open.sequence == 1
+
+
+def test_count_restarts_at_every_held_word():
+    packer = Packer(idle_close=True)
+    write(packer, [ONE] * 70)
+    for _ in range(5):
+        idle(packer, 31)
+        write(packer, [ONE])
+    assert packer.frames == []
+    idle(packer, 33)
+    assert closes(packer) == [(75, Reason.IDLE)]
+
+
+def test_count_saturates_and_runs_without_a_frame():
+    packer = Packer(idle_close=True)
+    idle(packer, 1000)
+    assert packer.idle_count == IDLE_CLOSE_CYCLES
+    assert packer.frames == []
+
+    # a new frame that reaches 64 words after a long pause does not inherit the count
+    write(packer, [ONE] * 64)
+    assert packer.idle_count == 0
+    idle(packer, 31)
+    write(packer, [ONE])
+    assert packer.frames == []
+
+
+def test_limit_below_64_never_closes_for_idle():
+    packer = Packer(limit=63, idle_close=True)
+    write(packer, [ONE] * 200)
+    idle(packer, 100)
+    assert {reason for _, reason in closes(packer)} == {Reason.FULL}
+    assert packer.open.payload == 200 - 3 * 63
+
+
+# the enable off gives the base behaviour
+
+def test_enable_off_matches_the_base_packer():
+    schedule = [ONE] * 64 + [None] * 50 + [TWO] * 40 + [None] * 33 + [ONE] * 300 + [None] * 40
+    base = Packer()
+    eco = Packer(idle_close=False)
+    for record in schedule:
+        if record is None:
+            eco.edge()
+        else:
+            base.push(record)
+            write(eco, [record])
+    base.flush()
+    eco.flush()
+    assert [frame.words() for frame in eco.frames] == [frame.words() for frame in base.frames]
+    assert Reason.IDLE not in {frame.reason for frame in eco.frames}
+
+
+# the enable changed in mid-frame
+
+def test_enable_set_after_the_count_saturated_closes_at_once():
+    packer = Packer()
+    write(packer, [ONE] * 80)
+    idle(packer, 500)
+    assert packer.frames == []
+    packer.load_settings(idle_close=True)
+    packer.edge()
+    assert closes(packer) == [(80, Reason.IDLE)]
+
+
+def test_enable_set_in_mid_count_waits_for_32():
+    packer = Packer()
+    write(packer, [ONE] * 64)
+    idle(packer, 20)
+    packer.load_settings(idle_close=True)
+    idle(packer, 12)
+    assert packer.frames == []
+    packer.edge()
+    assert closes(packer) == [(64, Reason.IDLE)]
+
+
+def test_enable_cleared_before_the_count_reaches_32():
+    packer = Packer(idle_close=True)
+    write(packer, [ONE] * 64)
+    idle(packer, 31)
+    packer.load_settings(idle_close=False)
+    idle(packer, 300)
+    assert packer.frames == []
+    assert packer.open.payload == 64
+
+
+def test_enable_set_while_the_frame_is_below_64_words():
+    packer = Packer()
+    write(packer, [ONE] * 40)
+    idle(packer, 100)
+    packer.load_settings(idle_close=True)
+    idle(packer, 100)
+    assert packer.frames == []
+
+    # the count restarts with the words that bring the frame to 64
+    write(packer, [ONE] * 24)
+    idle(packer, 32)
+    assert packer.frames == []
+    packer.edge()
+    assert closes(packer) == [(64, Reason.IDLE)]
+
+
+# precedence
+
+def test_flush_wins_over_idle_in_one_cycle():
+    packer = Packer(idle_close=True)
+    write(packer, [ONE] * 64)
+    idle(packer, IDLE_CLOSE_CYCLES)
+    packer.request_flush()
+    packer.edge()
+    assert closes(packer) == [(64, Reason.FLUSH)]
+    assert not packer.flush_pending
+
+
+def test_full_wins_over_flush_and_idle_in_one_cycle():
+    packer = Packer(idle_close=True)
+    write(packer, [ONE] * 70)
+    idle(packer, IDLE_CLOSE_CYCLES)
+    packer.load_settings(limit=66)
+    packer.request_flush()
+    packer.edge()
+    assert closes(packer) == [(70, Reason.FULL)]
+    assert not packer.flush_pending
+
+
+def test_full_wins_over_idle_in_one_cycle():
+    packer = Packer(idle_close=True)
+    write(packer, [ONE] * 64)
+    idle(packer, IDLE_CLOSE_CYCLES)
+    packer.load_settings(limit=64)
+    packer.edge()
+    assert closes(packer) == [(64, Reason.FULL)]
+
+
+def test_flush_after_an_idle_close_ends_at_once():
+    packer = Packer(idle_close=True)
+    write(packer, [ONE] * 64)
+    idle(packer, 40)
+    packer.request_flush()
+    packer.edge()
+    assert not packer.flush_pending
+    assert closes(packer) == [(64, Reason.IDLE)]
+
+
+def test_flush_ends_with_a_full_close_of_its_last_record():
+    packer = Packer(limit=66, idle_close=True)
+    write(packer, [ONE] * 64)
+    packer.request_flush(waiting=1)
+    packer.edge()
+    assert packer.flush_pending
+    write(packer, [TWO])
+    assert closes(packer) == [(66, Reason.FULL)]
+    assert not packer.flush_pending
+
+
+def test_flush_waits_for_its_records_across_frames():
+    packer = Packer(limit=65, idle_close=True)
+    write(packer, [ONE] * 64)
+    packer.request_flush(waiting=2)
+    write(packer, [TWO])
+    assert closes(packer) == [(64, Reason.FULL)]
+    assert packer.flush_pending
+    write(packer, [TWO])
+    packer.edge()
+    assert closes(packer) == [(64, Reason.FULL), (4, Reason.FLUSH)]
+    assert not packer.flush_pending
+
+
+# resets
+
+def test_core_reset_in_mid_count():
+    packer = Packer(idle_close=True)
+    write(packer, [ONE] * 64)
+    idle(packer, 20)
+    packer.reset_core()
+    assert (packer.idle_count, packer.idle_close, packer.open, packer.sequence) == (0, False, None, 0)
+
+    # the enable stays off until the settings are loaded again, then the saturated count closes at once
+    write(packer, [ONE] * 64)
+    idle(packer, 100)
+    assert packer.frames == []
+    packer.load_settings(idle_close=True)
+    packer.edge()
+    assert closes(packer) == [(64, Reason.IDLE)]
+    assert packer.frames[0].sequence == 0
+
+
+def test_register_reset_in_mid_count():
+    packer = Packer(limit=200, idle_close=True)
+    write(packer, [ONE] * 64)
+    idle(packer, 20)
+    packer.reset_registers()
+    assert (packer.limit, packer.idle_close) == (PAYLOAD_LIMIT_DEFAULT, False)
+    idle(packer, 100)
+    assert packer.frames == []
+
+    # the count went on through the reset
+    assert packer.idle_count == IDLE_CLOSE_CYCLES
+    packer.load_settings(idle_close=True)
+    packer.edge()
+    assert closes(packer) == [(64, Reason.IDLE)]
+
+
+# idle frames at the receiver
+
+def test_receiver_takes_idle_frames():
+    coder = ChannelCoder(0, 4)
+    records = [encode(record) for number in range(70) for record in coder.code(ResponseEvent(3 * number, 1))]
+    packer = Packer(idle_close=True)
+    write(packer, records[:64])
+    idle(packer, 40)
+    write(packer, records[64:])
+    packer.flush()
+    words = [frame.words() for frame in packer.frames]
+    assert [parse_frame(frame, idle_close=True).reason for frame in words] == [Reason.IDLE, Reason.FLUSH]
+
+    receiver = Receiver(limit=PAYLOAD_LIMIT_DEFAULT, idle_close=True)
+    traced = [item for frame in words for item in receiver.receive(frame)]
+    assert [item.event.timestamp for item in traced] == [3 * number for number in range(70)]
+    assert (receiver.gaps, receiver.repeated) == (0, 0)
+
+    with pytest.raises(ValueError):
+        Receiver(limit=PAYLOAD_LIMIT_DEFAULT).receive(words[0])
+
+
+def test_idle_frame_of_63_words_is_refused():
+    frame = Frame(sequence=0, records=[ONE] * 63, reason=Reason.IDLE)
+    with pytest.raises(ValueError):
+        parse_frame(frame.words(), idle_close=True)
