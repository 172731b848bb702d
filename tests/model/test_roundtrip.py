import random

import pytest

from model import (ChannelCoder, Decoder, FormatError, Kind, Packer, Receiver, StreamError, Traced,
                   bytes_to_words, decode, encode, words_to_bytes)
from model.records import CHANNELS, TIMESTAMP_MASK


def code_stream(channel, steps, depth, interval):
    coder = ChannelCoder(channel, depth, interval)
    expected = []
    records = []
    pending_lost = False
    for action, event in steps:
        if action == "drop":
            coder.drop()
            pending_lost = True
        elif action == "disable":
            coder.disable()
        else:
            coded = coder.code(event)
            assert len(coded) <= 2 and all(record.words <= 3 for record in coded)
            records.extend(coded)
            expected.append(Traced(channel, pending_lost, type(event)(
                **{**event.__dict__, "timestamp": event.timestamp & TIMESTAMP_MASK})))
            pending_lost = False
    return records, expected


@pytest.mark.parametrize("depth", range(2, 9))
def test_code_decode_roundtrip(depth, make_stream):
    rng = random.Random(depth)
    interval = rng.choice((40, 256, 0xFFFF))
    streams = []
    for channel in range(CHANNELS):
        start = rng.choice((0, (1 << 32) - 5000, (1 << 47) - 5000, (1 << 48) - 5000))
        streams.append(code_stream(channel, make_stream(rng, channel, 1500, start), depth, interval))

    kinds = {record.kind for records, _ in streams for record in records}
    assert kinds == set(Kind)
    hits = [record for records, _ in streams for record in records if record.kind == Kind.HIT]
    assert max(record.index for record in hits) == depth - 1

    # records of one channel stay in order, channels interleave at random
    queues = [list(records) for records, _ in streams]
    limit = rng.choice((0, 3, 17, 371))
    packer = Packer(limit)
    while any(queues):
        channel = rng.choice([number for number in range(CHANNELS) if queues[number]])
        packer.push(encode(queues[channel].pop(0)), rng.randrange(1 << 48))
        if rng.random() < 0.002:
            packer.flush()
    packer.flush()

    receiver = Receiver(depth, interval, limit)
    received = [[] for _ in range(CHANNELS)]
    for frame in packer.frames:
        data = words_to_bytes(frame.words())
        for item in receiver.receive(bytes_to_words(data)):
            received[item.channel].append(item)

    for channel in range(CHANNELS):
        assert received[channel] == streams[channel][1]
    assert receiver.gaps == receiver.repeated == 0


@pytest.mark.parametrize("depth", [2, 8])
def test_roundtrip_detects_a_corrupted_record(depth, rng, make_stream):
    records, expected = code_stream(0, make_stream(rng, 0, 400, 0), depth, 256)
    decoder = Decoder(depth, 256)
    assert [item for item in map(decoder.record, records) if item is not None] == expected

    # flipping any single field bit of a hit either is refused or changes what is decoded
    for number, record in enumerate(records):
        if record.kind == Kind.HIT:
            break
    word = encode(record)[0]
    for bit in range(24):
        changed = list(records)
        try:
            changed[number] = decode([word ^ (1 << bit)] + encode(record)[1:])
            decoder = Decoder(depth, 256)
            decoded = [item for item in map(decoder.record, changed) if item is not None]
        except (FormatError, StreamError):
            continue
        assert decoded != expected
