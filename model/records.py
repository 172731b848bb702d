from dataclasses import dataclass
from enum import IntEnum

CHANNELS = 6

TIMESTAMP_MASK = (1 << 48) - 1
ADDRESS_MASK = (1 << 32) - 1
DELTA_LIMIT = 1 << 31

HIT_DELTA_ESCAPE = 63
MISS_DELTA_ESCAPE = 511
RESPONSE_DELTA_ESCAPE = 32767

OKAY = 0
SLVERR = 2
DECERR = 3


class Kind(IntEnum):
    HIT = 0
    MISS = 1
    RESPONSE = 2
    TIME = 3


class FormatError(ValueError):
    pass


def is_write_channel(channel):
    return channel % 2 == 1


@dataclass(frozen=True)
class Record:
    channel: int
    kind: Kind
    lost: bool = False
    id: int = 0
    quiet: bool = False
    index: int = 0
    offset: int = 0
    length: int = 0
    address: int = 0
    last: bool = True
    resp: int = 0
    delta: int = 0
    timestamp: int = 0

    @property
    def words(self):
        if self.kind == Kind.HIT:
            return 1 if self.delta < HIT_DELTA_ESCAPE else 2
        if self.kind == Kind.MISS:
            return 2 if self.delta < MISS_DELTA_ESCAPE else 3
        if self.kind == Kind.RESPONSE:
            return 1 if self.delta < RESPONSE_DELTA_ESCAPE else 2
        return 2


def _check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} {value} outside {low} to {high}")


def encode(record):
    _check_range("channel", record.channel, 0, CHANNELS - 1)
    _check_range("delta", record.delta, 0, DELTA_LIMIT - 1)
    words = record.words
    head = (record.channel << 29) | (int(record.kind) << 27) | (words << 25)

    if record.kind == Kind.TIME:
        if record.lost:
            raise ValueError("a time record never carries the lost flag")
        _check_range("timestamp", record.timestamp, 0, TIMESTAMP_MASK)
        return [head | (record.timestamp >> 32), record.timestamp & ADDRESS_MASK]

    _check_range("id", record.id, 0, 63)
    head |= int(record.lost) << 24 | record.id << 18

    if record.kind == Kind.HIT:
        _check_range("index", record.index, 0, 7)
        _check_range("offset", record.offset, -128, 127)
        field = min(record.delta, HIT_DELTA_ESCAPE)
        head |= int(record.quiet) << 17 | record.index << 14 | (record.offset & 0xFF) << 6 | field
        return [head] if words == 1 else [head, record.delta]

    if record.kind == Kind.MISS:
        _check_range("length", record.length, 0, 255)
        _check_range("address", record.address, 0, ADDRESS_MASK)
        field = min(record.delta, MISS_DELTA_ESCAPE)
        head |= int(record.quiet) << 17 | record.length << 9 | field
        return [head, record.address] if words == 2 else [head, record.address, record.delta]

    _check_range("resp", record.resp, 0, 3)
    if not record.last and record.resp == OKAY:
        raise ValueError("an OKAY beat without last is never traced")
    if is_write_channel(record.channel) and not record.last:
        raise ValueError("a B response always has last set")
    field = min(record.delta, RESPONSE_DELTA_ESCAPE)
    head |= int(record.last) << 17 | record.resp << 15 | field
    return [head] if words == 1 else [head, record.delta]


def record_length(word):
    return (word >> 25) & 0x3


def record_lost(word):
    return bool((word >> 24) & 1)


def _delta_word(word, escape):
    if word >= DELTA_LIMIT:
        raise FormatError(f"delta word {word:#010x} is not below 2^31")
    if word < escape:
        raise FormatError(f"delta word {word} fits the short field (escape {escape})")
    return word


def decode(words, start=0):
    if start >= len(words):
        raise FormatError("no record word")
    head = words[start]
    if not 0 <= head <= ADDRESS_MASK:
        raise FormatError(f"word {head!r} is not a 32-bit value")
    channel = head >> 29
    kind = Kind((head >> 27) & 0x3)
    count = record_length(head)
    lost = record_lost(head)

    if channel >= CHANNELS:
        raise FormatError(f"channel {channel} does not exist")
    if count == 0:
        raise FormatError("word count 0")
    if start + count > len(words):
        raise FormatError(f"{count}-word record runs past the end of its words")
    body = words[start + 1:start + count]

    if kind == Kind.TIME:
        if count != 2:
            raise FormatError(f"time record with {count} words")
        if lost:
            raise FormatError("time record with the lost flag set")
        if (head >> 16) & 0xFF:
            raise FormatError("time record bits 23:16 not zero")
        return Record(channel, kind, timestamp=(head & 0xFFFF) << 32 | body[0])

    ident = (head >> 18) & 0x3F

    if kind == Kind.HIT:
        field = head & 0x3F
        if count != (2 if field == HIT_DELTA_ESCAPE else 1):
            raise FormatError(f"hit record with delta field {field} and {count} words")
        delta = _delta_word(body[0], HIT_DELTA_ESCAPE) if count == 2 else field
        offset = (head >> 6) & 0xFF
        if offset >= 128:
            offset -= 256
        return Record(channel, kind, lost, ident, bool(head >> 17 & 1), index=(head >> 14) & 0x7,
                      offset=offset, delta=delta)

    if kind == Kind.MISS:
        field = head & 0x1FF
        if count != (3 if field == MISS_DELTA_ESCAPE else 2):
            raise FormatError(f"miss record with delta field {field} and {count} words")
        delta = _delta_word(body[1], MISS_DELTA_ESCAPE) if count == 3 else field
        return Record(channel, kind, lost, ident, bool(head >> 17 & 1), length=(head >> 9) & 0xFF,
                      address=body[0], delta=delta)

    field = head & 0x7FFF
    if count != (2 if field == RESPONSE_DELTA_ESCAPE else 1):
        raise FormatError(f"response record with delta field {field} and {count} words")
    delta = _delta_word(body[0], RESPONSE_DELTA_ESCAPE) if count == 2 else field
    last = bool(head >> 17 & 1)
    resp = (head >> 15) & 0x3
    if not last and resp == OKAY:
        raise FormatError("response record for an OKAY data beat")
    if is_write_channel(channel) and not last:
        raise FormatError(f"B response on channel {channel} without last")
    return Record(channel, kind, lost, ident, last=last, resp=resp, delta=delta)


def decode_all(words):
    records = []
    position = 0
    while position < len(words):
        record = decode(words, position)
        records.append(record)
        position += record.words
    return records
