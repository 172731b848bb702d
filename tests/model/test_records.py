import pytest

from model import AddressEvent, ChannelCoder, Decoder, FormatError, Kind, Record, ResponseEvent
from model import decode, decode_all, encode
from model.records import DECERR, OKAY, SLVERR

DELTAS = (0, 62, 63, 510, 511, 32766, 32767, (1 << 31) - 1)


def roundtrip(record):
    words = encode(record)
    assert len(words) == record.words <= 3
    assert (words[0] >> 25) & 3 == len(words)
    assert decode(words) == record
    return words


# hand-computed words

def test_hit_word():
    record = Record(2, Kind.HIT, id=5, quiet=True, index=3, offset=-4, delta=10)
    assert roundtrip(record) == [0x4216FF0A]


def test_miss_words():
    record = Record(1, Kind.MISS, lost=True, id=63, length=255, address=0xDEADBEEF, delta=0)
    assert roundtrip(record) == [0x2DFDFE00, 0xDEADBEEF]


def test_response_word():
    record = Record(5, Kind.RESPONSE, id=1, last=True, resp=DECERR, delta=32766)
    assert roundtrip(record) == [0xB207FFFE]


def test_time_words():
    record = Record(4, Kind.TIME, timestamp=0x1234_5678_9ABC)
    assert roundtrip(record) == [0x9C001234, 0x56789ABC]


# delta fields and escapes

@pytest.mark.parametrize("delta", DELTAS)
def test_hit_delta(delta):
    words = roundtrip(Record(0, Kind.HIT, id=1, index=7, offset=127, delta=delta))
    assert len(words) == (1 if delta <= 62 else 2)
    assert words[0] & 0x3F == min(delta, 63)
    if delta >= 63:
        assert words[1] == delta


@pytest.mark.parametrize("delta", DELTAS)
def test_miss_delta(delta):
    words = roundtrip(Record(2, Kind.MISS, id=9, length=7, address=0xFFFF_FFFF, delta=delta))
    assert len(words) == (2 if delta <= 510 else 3)
    assert words[0] & 0x1FF == min(delta, 511)
    assert words[1] == 0xFFFF_FFFF
    if delta >= 511:
        assert words[2] == delta


@pytest.mark.parametrize("delta", DELTAS)
def test_response_delta(delta):
    words = roundtrip(Record(3, Kind.RESPONSE, id=63, last=True, resp=SLVERR, delta=delta))
    assert len(words) == (1 if delta <= 32766 else 2)
    assert words[0] & 0x7FFF == min(delta, 32767)
    if delta >= 32767:
        assert words[1] == delta


def test_delta_beyond_format_is_refused():
    with pytest.raises(ValueError):
        encode(Record(0, Kind.HIT, delta=1 << 31))


# every format at every depth and field extreme

def coded_extremes(depth):
    coder = ChannelCoder(0, depth)
    time = 1000
    records = []

    def address(value, length=3, gap=5):
        nonlocal time
        time += gap
        records.extend(coder.code(AddressEvent(time, 7, value, length)))

    def response(gap, resp=OKAY, last=True):
        nonlocal time
        time += gap
        records.extend(coder.code(ResponseEvent(time, 7, resp, last)))

    for index in range(depth):
        address(0x1000_0000 * (index + 1))
    top = 0x1000_0000 * depth
    address(top + 127)
    address(top - 1)
    address(top - 130)
    address(top + 127)
    address(top + 127, length=4)
    for number, delta in enumerate(DELTAS):
        base = 0x7000_0000 + number * 0x1000
        address(base, gap=delta)
        address(base + 8, gap=delta)
        response(delta)
    response(0, DECERR, last=False)
    response(1 << 31)
    address(0xFFFF_FF80, gap=(1 << 31) - 1)
    return records


@pytest.mark.parametrize("depth", range(2, 9))
def test_every_record_fits_three_words(depth):
    records = coded_extremes(depth)
    kinds = {record.kind for record in records}
    assert kinds == set(Kind)
    assert max(record.index for record in records) == depth - 1
    assert {-128, 127} <= {record.offset for record in records if record.kind == Kind.HIT}

    words = []
    for record in records:
        words.extend(roundtrip(record))
    assert decode_all(words) == records

    decoder = Decoder(depth, 256)
    for record in records:
        decoder.record(record)


def test_time_record_then_event_fits_four_words():
    coder = ChannelCoder(0, 4)
    first = coder.code(AddressEvent(0, 0, 0x100, 0))
    assert [record.kind for record in first] == [Kind.TIME, Kind.MISS]
    assert first[1].words == 2
    later = coder.code(ResponseEvent(1 << 31, 0))
    assert [record.kind for record in later] == [Kind.TIME, Kind.RESPONSE]
    assert later[1].words == 1


# corrupted words are refused

VALID = {
    "hit": [0x4216FF0A],
    "hit_long": encode(Record(0, Kind.HIT, delta=100)),
    "miss": [0x2DFDFE00, 0xDEADBEEF],
    "miss_long": encode(Record(2, Kind.MISS, address=5, delta=600)),
    "response": [0xB207FFFE],
    "response_long": encode(Record(4, Kind.RESPONSE, delta=40000)),
    "time": [0x9C001234, 0x56789ABC],
}

CORRUPT = [
    ("channel 6", "hit", lambda w: [w[0] | 0xC000_0000]),
    ("word count 0", "hit", lambda w: [w[0] & ~(3 << 25)]),
    ("hit with two words and a short delta", "hit", lambda w: [w[0] ^ (3 << 25), 70]),
    ("hit escape without its word", "hit_long", lambda w: [w[0] & ~(3 << 25) | 1 << 25]),
    ("delta word below the escape", "hit_long", lambda w: [w[0], 62]),
    ("delta word of 2^31", "hit_long", lambda w: [w[0], 1 << 31]),
    ("miss with one word", "miss", lambda w: [w[0] & ~(3 << 25) | 1 << 25]),
    ("miss delta word below the escape", "miss_long", lambda w: [w[0], w[1], 510]),
    ("response delta word below the escape", "response_long", lambda w: [w[0], 32766]),
    ("response delta word of 2^31", "response_long", lambda w: [w[0], 0x8000_0000]),
    ("OKAY data beat", "response", lambda w: [w[0] & ~(1 << 17) & ~(3 << 15)]),
    ("B without last", "response", lambda w: [w[0] & ~(1 << 17)]),
    ("time record with lost", "time", lambda w: [w[0] | 1 << 24, w[1]]),
    ("time record with bits 23:16", "time", lambda w: [w[0] | 1 << 20, w[1]]),
    ("time record with three words", "time", lambda w: [w[0] | 3 << 25, w[1], 0]),
    ("record cut short", "miss", lambda w: w[:1]),
]


@pytest.mark.parametrize("name,base,corrupt", CORRUPT, ids=[case[0] for case in CORRUPT])
def test_corrupted_record_is_refused(name, base, corrupt):
    decode(VALID[base])
    with pytest.raises(FormatError):
        decode(corrupt(VALID[base]))
