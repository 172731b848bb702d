import pytest

from model import (ChannelCoder, FormatError, Frame, Packer, Reason, Receiver, ResponseEvent, StreamError,
                   bytes_to_words, clamp_limit, encode, parse_frame, words_to_bytes)
from model import Kind, Record

ONE = encode(Record(0, Kind.HIT, delta=5))
TWO = encode(Record(0, Kind.MISS, address=0x100, delta=5))
THREE = encode(Record(0, Kind.MISS, address=0x200, delta=700))
LOST = encode(Record(0, Kind.HIT, lost=True, delta=5))


def sizes(frame):
    return [len(record) for record in frame.records]


# header and byte order

def test_default_header_words():
    frame = Frame(sequence=0x0102_0304, open_time=0x1234_89AB_CDEF, reason=Reason.FLUSH, lost=True,
                  records=[TWO, THREE])
    assert frame.header() == [0xFFFF_FFFF, 0x0002_FFFF, 0x0100_0000, 0x0001_B588, 0x0102_0304,
                              0x1234_A005, 0x89AB_CDEF]


def test_wire_order():
    frame = Frame(sequence=0x0102_0304, open_time=7, records=[ONE, ONE, ONE],
                  destination=0x0A0B_0C0D_0E0F, source=0x1020_3040_5060, ethertype=0x0800)
    words = frame.words()
    assert words[:4] == [0x0D0C_0B0A, 0x2010_0F0E, 0x6050_4030, 0x0001_0008]
    data = words_to_bytes(words)
    assert data[:16] == bytes([0x0A, 0x0B, 0x0C, 0x0D, 0x0E, 0x0F, 0x10, 0x20, 0x30, 0x40, 0x50, 0x60,
                               0x08, 0x00, 0x01, 0x00])
    assert data[16:20] == bytes([0x04, 0x03, 0x02, 0x01])
    assert data[28:32] == ONE[0].to_bytes(4, "little")
    assert bytes_to_words(data) == words

    parsed = parse_frame(words)
    assert (parsed.destination, parsed.source, parsed.ethertype) == (0x0A0B_0C0D_0E0F, 0x1020_3040_5060, 0x0800)
    assert (parsed.sequence, parsed.open_time, parsed.reason, parsed.lost) == (0x0102_0304, 7, Reason.FULL, False)
    assert parsed.records == [ONE, ONE, ONE]

    # the same words read most significant byte first give other addresses
    swapped = b"".join(word.to_bytes(4, "big") for word in words)
    assert bytes_to_words(swapped) != words


def test_source_byte_zero_goes_first():
    data = words_to_bytes(Frame(sequence=0, records=[ONE]).words())
    assert data[6:12] == bytes([0x02, 0, 0, 0, 0, 0x01])
    assert data[:6] == bytes([0xFF] * 6)


# payload limit

@pytest.mark.parametrize("value,limit", [(0, 3), (2, 3), (3, 3), (371, 371), (372, 371), (0x173, 371),
                                         (100, 100), (0x200, 3), (0x3FF, 371)])
def test_limit_clamp(value, limit):
    assert clamp_limit(value) == limit


@pytest.mark.parametrize("value", [0, 2, 3, 371, 372])
def test_packer_at_limit(value, rng, make_stream):
    limit = clamp_limit(value)
    coder = ChannelCoder(0, 4)
    records = []
    for action, event in make_stream(rng, 0, 1500, 0):
        if action == "drop":
            coder.drop()
        elif action == "event":
            records.extend(encode(record) for record in coder.code(event))
    assert {len(record) for record in records} == {1, 2, 3}

    packer = Packer(value)
    for record in records:
        packer.push(record)
    packer.flush()

    frames = packer.frames
    assert [record for frame in frames for record in frame.records] == records
    assert [frame.sequence for frame in frames] == list(range(len(frames)))
    for frame, following in zip(frames, frames[1:]):
        assert frame.reason == Reason.FULL
        assert frame.payload == limit or frame.payload + len(following.records[0]) > limit
    assert any(frame.payload == limit for frame in frames)
    assert any(frame.payload < limit for frame in frames[:-1])

    receiver = Receiver(limit=value)
    for frame in frames:
        words = frame.words()
        assert len(words) <= 7 + limit
        assert parse_frame(words, value).records == frame.records
        receiver.receive(words)


def test_exact_fit_closes_at_once():
    packer = Packer(5)
    packer.push(TWO)
    packer.push(THREE)
    assert packer.open is None
    assert [(frame.payload, frame.reason) for frame in packer.frames] == [(5, Reason.FULL)]


def test_record_that_does_not_fit_opens_next_frame():
    packer = Packer(5)
    for record in (TWO, TWO, TWO):
        packer.push(record)
    assert [(sizes(frame), frame.reason) for frame in packer.frames] == [([2, 2], Reason.FULL)]
    assert sizes(packer.open) == [2]


def test_lost_flag_of_frame():
    packer = Packer(3)
    for record in (ONE, LOST, ONE, ONE, ONE, ONE):
        packer.push(record)
    assert [frame.lost for frame in packer.frames] == [True, False]


def test_flush_of_empty_frame_sends_nothing():
    packer = Packer()
    packer.flush()
    assert packer.frames == []


# malformed frames are refused

def good_frame():
    return Frame(sequence=4, records=[TWO, THREE, ONE], reason=Reason.FULL).words()


def replace(words, position, value):
    changed = list(words)
    changed[position] = value
    return changed


MALFORMED = [
    ("record straddles the end", lambda w: w[:7] + TWO + THREE[:2], {}),
    ("payload count too high", lambda w: replace(w, 5, w[5] + 1), {}),
    ("payload count too low", lambda w: replace(w, 5, w[5] - 1), {}),
    ("payload above the limit", lambda w: w, {"limit": 5}),
    ("full frame where a record still fits", lambda w: w, {"limit": 10}),
    ("lost flag without a lost record", lambda w: replace(w, 5, w[5] | 1 << 13), {}),
    ("lost record without the lost flag", lambda w: replace(w, 9, w[9] | 1 << 24), {}),
    ("version 2", lambda w: replace(w, 3, w[3] ^ 0x3 << 16), {}),
    ("header word 3 byte 3", lambda w: replace(w, 3, w[3] | 1 << 24), {}),
    ("reason 0", lambda w: replace(w, 5, w[5] & ~(3 << 14)), {}),
    ("idle close in the base revision", lambda w: replace(w, 5, w[5] | 3 << 14), {}),
    ("idle close below 64 words", lambda w: replace(w, 5, w[5] | 3 << 14), {"idle_close": True}),
    ("header word 5 bits 12:9", lambda w: replace(w, 5, w[5] | 1 << 10), {}),
    ("no payload", lambda w: w[:7], {}),
    ("corrupted record", lambda w: replace(w, 7, w[7] | 7 << 29), {}),
]


@pytest.mark.parametrize("name,change,options", MALFORMED, ids=[case[0] for case in MALFORMED])
def test_malformed_frame_is_refused(name, change, options):
    parse_frame(good_frame(), limit=6)
    with pytest.raises(FormatError):
        parse_frame(change(good_frame()), **options)


def test_too_long_frame_is_refused():
    frame = Frame(sequence=0, records=[ONE] * 372)
    with pytest.raises(FormatError):
        parse_frame(frame.words())


def test_idle_close_in_eco_revision():
    frame = Frame(sequence=0, records=[ONE] * 64, reason=Reason.IDLE)
    assert parse_frame(frame.words(), idle_close=True).reason == Reason.IDLE


# frame sequence at the receiver

def coded_frames(limit=3, events=12):
    coder = ChannelCoder(0, 4)
    packer = Packer(limit)
    for number in range(events):
        for record in coder.code(ResponseEvent(100 * number, number % 64)):
            packer.push(encode(record))
    packer.flush()
    return [frame.words() for frame in packer.frames]


def test_receiver_drops_repeated_frames():
    frames = coded_frames()
    receiver = Receiver(limit=3)
    received = []
    for words in frames[:3] + frames[1:3] + frames[3:]:
        received.extend(receiver.receive(words))
    assert receiver.repeated == 2
    assert [item.event.timestamp for item in received] == [100 * number for number in range(12)]


def test_receiver_keeps_new_frames_that_share_a_number():
    # a core reset after frames 0 and 1 restarts the numbers at 0: the new
    # frames 0 and 1 differ from the old ones and are received, not dropped
    before = coded_frames()[:2]
    coder = ChannelCoder(1, 4)
    packer = Packer(3)
    for number in range(6):
        for record in coder.code(ResponseEvent(7 + 100 * number, number % 64)):
            packer.push(encode(record))
    packer.flush()
    after = [frame.words() for frame in packer.frames]
    receiver = Receiver(limit=3)
    received = []
    for words in before + after:
        received.extend(receiver.receive(words))
    assert receiver.repeated == 0
    assert receiver.restarts == 1
    assert [item.event.timestamp for item in received][-6:] == [7 + 100 * number for number in range(6)]


def test_receiver_resumes_at_time_record_after_gap():
    coder = ChannelCoder(0, 4, 4)
    packer = Packer(3)
    for number in range(20):
        for record in coder.code(ResponseEvent(100 * number, 1)):
            packer.push(encode(record))
    frames = [frame.words() for frame in packer.frames]

    receiver = Receiver(limit=3)
    received = []
    for words in frames[:2] + frames[3:]:
        received.extend(receiver.receive(words))
    assert receiver.gaps == 1
    assert receiver.decoder.skipped[0] > 0
    times = [item.event.timestamp for item in received]
    assert times == sorted(times)
    assert set(times) < {100 * number for number in range(20)}


def test_receiver_restarts_on_sequence_zero():
    frames = coded_frames()
    receiver = Receiver(limit=3)
    for words in frames[:4] + frames:
        receiver.receive(words)
    assert receiver.restarts == 1


def test_receiver_checks_full_close_against_next_record():
    frames = coded_frames(limit=8, events=20)
    receiver = Receiver(limit=8)
    for words in frames:
        receiver.receive(words)

    # a frame that closed full two words early, while the following record would have fitted
    coder = ChannelCoder(0, 4)
    records = [encode(record) for number in range(8) for record in coder.code(ResponseEvent(number, 1))]
    early = [Frame(sequence=0, records=records[:5]), Frame(sequence=1, records=records[5:], reason=Reason.FLUSH)]
    receiver = Receiver(limit=8)
    receiver.receive(early[0].words())
    with pytest.raises(StreamError, match="fits"):
        receiver.receive(early[1].words())
