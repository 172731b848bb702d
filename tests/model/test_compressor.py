import pytest

from model import AddressEvent, ChannelCoder, Decoder, Kind, Record, ResponseEvent, StreamError
from model.records import DECERR, OKAY


def code_all(coder, events):
    return [record for event in events for record in coder.code(event)]


def decode_events(records, depth=4, interval=None):
    decoder = Decoder(depth, interval)
    items = [decoder.record(record) for record in records]
    return [item.event for item in items if item is not None]


def addresses(values, length=3, start=100, step=10):
    return [AddressEvent(start + number * step, 1, value, length) for number, value in enumerate(values)]


def event_kinds(records):
    return [record.kind for record in records if record.kind != Kind.TIME]


# hit and miss rules

@pytest.mark.parametrize("offset,kind", [(127, Kind.HIT), (-128, Kind.HIT), (128, Kind.MISS),
                                          (-129, Kind.MISS), (0, Kind.HIT)])
def test_offset_range(offset, kind):
    events = addresses([0x8000_0000, 0x8000_0000 + offset])
    records = code_all(ChannelCoder(0, 4), events)
    assert records[-1].kind == kind
    if kind == Kind.HIT:
        assert records[-1].offset == offset
    assert decode_events(records) == events


def test_offset_wraps_over_address_zero():
    events = addresses([0xFFFF_FFF0, 0x0000_0010, 0xFFFF_FF90])
    records = code_all(ChannelCoder(0, 4), events)
    assert [(record.kind, record.offset) for record in records[2:]] == [(Kind.HIT, 32), (Kind.HIT, -128)]
    assert decode_events(records) == events


def test_length_mismatch_misses():
    events = addresses([0x1000, 0x1000])
    events[1] = AddressEvent(events[1].timestamp, 1, 0x1000, 4)
    records = code_all(ChannelCoder(0, 4), events)
    assert event_kinds(records) == [Kind.MISS, Kind.MISS]
    assert decode_events(records) == events


def test_lowest_index_wins():
    events = addresses([0x1000, 0x1090, 0x1048])
    records = code_all(ChannelCoder(0, 4), events)
    assert records[-1].kind == Kind.HIT
    assert (records[-1].index, records[-1].offset) == (0, 0x48)
    assert decode_events(records) == events

    higher = Record(0, Kind.HIT, id=1, index=1, offset=0x48 - 0x90, delta=10)
    with pytest.raises(StreamError, match="lower entry"):
        decode_events(records[:-1] + [higher])


@pytest.mark.parametrize("depth", range(2, 9))
def test_replacement_pointer_wraps(depth):
    values = [0x10_0000 * (number + 1) for number in range(depth + 2)]
    coder = ChannelCoder(0, depth)
    records = code_all(coder, addresses(values))
    assert event_kinds(records) == [Kind.MISS] * (depth + 2)
    assert coder.history.pointer == 2 % depth
    assert coder.history.entries[0][0] == values[depth]
    assert coder.history.entries[1][0] == values[depth + 1]

    # the oldest address was overwritten, so it misses again
    again = coder.code(AddressEvent(1000, 1, values[0] + 4, 3))
    assert again[-1].kind == Kind.MISS
    kept = coder.code(AddressEvent(1010, 1, values[depth + 1] + 4, 3))
    assert (kept[-1].kind, kept[-1].index) == (Kind.HIT, 1)


def test_decoder_refuses_miss_that_hits():
    events = addresses([0x1000, 0x1010])
    records = code_all(ChannelCoder(0, 4), events)
    assert records[-1].kind == Kind.HIT
    wrong = Record(0, Kind.MISS, id=1, length=3, address=0x1010, delta=10)
    with pytest.raises(StreamError, match="hits entry"):
        decode_events(records[:-1] + [wrong])


@pytest.mark.parametrize("index", [1, 4])
def test_decoder_refuses_hit_on_empty_or_missing_entry(index):
    records = code_all(ChannelCoder(0, 4), addresses([0x1000]))
    wrong = Record(0, Kind.HIT, id=1, index=index, offset=0, delta=10)
    with pytest.raises(StreamError, match="empty or missing"):
        decode_events(records + [wrong])


# match against the entry written one event before

def test_hit_on_entry_written_by_previous_miss():
    events = addresses([0x4000, 0x4000_0000, 0x4000_0040], step=1)
    records = code_all(ChannelCoder(0, 2), events)
    assert event_kinds(records) == [Kind.MISS, Kind.MISS, Kind.HIT]
    assert (records[-1].index, records[-1].offset) == (1, 0x40)
    assert decode_events(records, 2) == events


def test_hit_on_entry_moved_by_previous_hit():
    events = addresses([0x4000, 0x4040, 0x40A0], step=1)
    records = code_all(ChannelCoder(0, 4), events)
    assert event_kinds(records) == [Kind.MISS, Kind.HIT, Kind.HIT]
    assert records[-1].offset == 0x60
    assert decode_events(records) == events


def test_stale_history_is_detected():
    events = addresses([0x4000, 0x4040, 0x40A0], step=1)
    records = code_all(ChannelCoder(0, 4), events)

    # a compressor that missed the update codes the last event as a miss
    stale = Record(0, Kind.MISS, id=1, length=3, address=0x40A0, delta=1)
    with pytest.raises(StreamError, match="hits entry"):
        decode_events(records[:-1] + [stale])

    # or as a hit against the address that the entry held before
    events = addresses([0x4000, 0x4070, 0x4010], step=1)
    records = code_all(ChannelCoder(0, 4), events)
    assert records[-1].offset == -0x60
    stale = Record(0, Kind.HIT, id=1, index=0, offset=0x10, delta=1)
    assert decode_events(records[:-1] + [stale])[-1].address != events[-1].address


# time records

def test_time_record_before_first_event():
    records = code_all(ChannelCoder(3, 4), [ResponseEvent(77, 2)])
    assert records[0] == Record(3, Kind.TIME, timestamp=77)
    assert records[1].delta == 0

    with pytest.raises(StreamError, match="before the first time record"):
        decode_events(records[1:])


@pytest.mark.parametrize("interval,every", [(256, 256), (1, 1), (0, 1), (3, 3), (0x1_0005, 5)])
def test_time_record_by_interval(interval, every):
    coder = ChannelCoder(0, 4, interval)
    events = [ResponseEvent(10 * number, 1) for number in range(3 * every + 1)]
    records = code_all(coder, events)
    positions = [number for number, record in enumerate(records) if record.kind == Kind.TIME]
    assert positions == [number * (every + 1) for number in range(4)]
    assert decode_events(records, 4, interval) == events

    missing = records[:every + 1] + records[every + 2:]
    with pytest.raises(StreamError, match="without a time record"):
        decode_events(missing, 4, interval)


def test_time_record_clears_history():
    coder = ChannelCoder(0, 4, 2)
    events = addresses([0x1000, 0x1004, 0x1008])
    records = code_all(coder, events)
    assert [record.kind for record in records] == [Kind.TIME, Kind.MISS, Kind.HIT, Kind.TIME, Kind.MISS]
    assert records[-1].delta == 0

    hit = Record(0, Kind.HIT, id=1, index=0, offset=4, delta=0)
    with pytest.raises(StreamError, match="empty or missing"):
        decode_events(records[:-1] + [hit])


def test_time_record_by_delta():
    coder = ChannelCoder(0, 4)
    below = (1 << 31) - 1
    events = [ResponseEvent(5, 1), ResponseEvent(5 + below, 1), ResponseEvent(5 + below + (1 << 31), 1)]
    records = code_all(coder, events)
    assert [record.kind for record in records] == [Kind.TIME, Kind.RESPONSE, Kind.RESPONSE, Kind.TIME,
                                                   Kind.RESPONSE]
    assert records[2].delta == below
    assert records[3].timestamp == events[2].timestamp
    assert decode_events(records) == events


def test_time_record_after_disable():
    coder = ChannelCoder(0, 4)
    code_all(coder, addresses([0x1000]))
    coder.disable()
    records = coder.code(AddressEvent(500, 1, 0x1004, 3))
    assert [record.kind for record in records] == [Kind.TIME, Kind.MISS]


def test_event_after_time_record_has_delta_zero():
    records = code_all(ChannelCoder(0, 4), [ResponseEvent(9, 1)])
    wrong = [records[0], Record(0, Kind.RESPONSE, id=1, delta=4)]
    with pytest.raises(StreamError, match="delta 4"):
        decode_events(wrong)


def test_time_record_never_alone():
    records = code_all(ChannelCoder(0, 4), [ResponseEvent(9, 1)])
    with pytest.raises(StreamError, match="not followed"):
        decode_events([records[0], records[0]])


@pytest.mark.parametrize("boundary", [1 << 32, 1 << 47])
def test_timestamp_passes_boundary(boundary):
    events = [ResponseEvent(boundary - 3, 1), AddressEvent(boundary + 4, 1, 0x10, 0),
              ResponseEvent(boundary + 40000, 1)]
    records = code_all(ChannelCoder(0, 4), events)
    assert [record.delta for record in records if record.kind != Kind.TIME] == [0, 7, 39996]
    assert decode_events(records) == events

    # a time record that kept only 32 bits puts every later record at the wrong time
    records = code_all(ChannelCoder(0, 4, 1), events)
    assert records[2] == Record(0, Kind.TIME, timestamp=boundary + 4)
    assert decode_events(records) == events
    records[2] = Record(0, Kind.TIME, timestamp=(boundary + 4) & 0xFFFF_FFFF)
    assert decode_events(records)[1:] != events[1:]


def test_timestamp_wraps_at_48_bits():
    top = (1 << 48) - 2
    events = [ResponseEvent(top, 1), ResponseEvent(top + 5, 1)]
    records = code_all(ChannelCoder(0, 4), events)
    assert records[-1].delta == 5
    assert [event.timestamp for event in decode_events(records)] == [top, 3]


def test_distance_counts_cycles_not_timestamps_modulo_2_48():
    # 2^48 + 5 cycles apart: the timestamps differ by 5 modulo 2^48, but capture's distance
    # count saturated at 2^31, so a time record goes first
    events = [ResponseEvent(7, 1), ResponseEvent(7 + (1 << 48) + 5, 1)]
    records = code_all(ChannelCoder(0, 4), events)
    assert [record.kind for record in records] == [Kind.TIME, Kind.RESPONSE, Kind.TIME, Kind.RESPONSE]
    assert records[2].timestamp == 12
    assert records[3].delta == 0


# lost flag

def test_lost_flag_goes_on_next_event_record():
    coder = ChannelCoder(0, 4)
    coder.drop()
    records = coder.code(ResponseEvent(20, 1, DECERR, False))
    assert [(record.kind, record.lost) for record in records] == [(Kind.TIME, False), (Kind.RESPONSE, True)]
    assert not coder.code(ResponseEvent(21, 1, OKAY, True))[-1].lost


def test_reset_clears_pending_lost():
    coder = ChannelCoder(0, 4)
    coder.drop()
    coder.disable()
    assert coder.code(ResponseEvent(1, 1))[-1].lost
    coder.drop()
    coder.reset()
    assert not coder.code(ResponseEvent(2, 1))[-1].lost
