from dataclasses import dataclass, field
from enum import IntEnum

from .analyzer import Decoder, Pairing, StreamError
from .records import TIMESTAMP_MASK, FormatError, decode, record_length, record_lost

HEADER_WORDS = 7
PAYLOAD_MIN = 3
PAYLOAD_MAX = 371
FRAME_WORDS_MAX = HEADER_WORDS + PAYLOAD_MAX
VERSION = 1
IDLE_CLOSE_PAYLOAD = 64

PAYLOAD_LIMIT_DEFAULT = 0x173
DESTINATION_DEFAULT = 0xFFFF_FFFF_FFFF
SOURCE_DEFAULT = 0x0200_0000_0001
ETHERTYPE_DEFAULT = 0x88B5

SEQUENCE_MASK = (1 << 32) - 1


class Reason(IntEnum):
    FULL = 1
    FLUSH = 2
    IDLE = 3


def clamp_limit(value):
    return min(max(value & 0x1FF, PAYLOAD_MIN), PAYLOAD_MAX)


def mac_bytes(address):
    return address.to_bytes(6, "big")


def _word(four):
    return int.from_bytes(bytes(four), "little")


def words_to_bytes(words):
    return b"".join(word.to_bytes(4, "little") for word in words)


def bytes_to_words(data):
    if len(data) % 4:
        raise FormatError(f"{len(data)} bytes is not a whole number of words")
    return [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]


@dataclass
class Frame:
    sequence: int
    open_time: int = 0
    reason: Reason = Reason.FULL
    lost: bool = False
    records: list = field(default_factory=list)
    destination: int = DESTINATION_DEFAULT
    source: int = SOURCE_DEFAULT
    ethertype: int = ETHERTYPE_DEFAULT

    @property
    def payload(self):
        return sum(len(record) for record in self.records)

    def header(self):
        destination = mac_bytes(self.destination)
        source = mac_bytes(self.source)
        status = ((self.open_time >> 32) << 16 | int(self.reason) << 14 | int(self.lost) << 13
                  | self.payload)
        return [
            _word(destination[0:4]),
            _word(destination[4:6] + source[0:2]),
            _word(source[2:6]),
            _word([self.ethertype >> 8, self.ethertype & 0xFF, VERSION, 0]),
            self.sequence & SEQUENCE_MASK,
            status,
            self.open_time & 0xFFFF_FFFF,
        ]

    def words(self):
        return self.header() + [word for record in self.records for word in record]


def parse_frame(words, limit=None, idle_close=False):
    if len(words) <= HEADER_WORDS:
        raise FormatError(f"frame of {len(words)} words has no payload")
    if len(words) > FRAME_WORDS_MAX:
        raise FormatError(f"frame of {len(words)} words is longer than {FRAME_WORDS_MAX}")
    header = words_to_bytes(words[:HEADER_WORDS])

    if header[14] != VERSION or header[15] != 0:
        raise FormatError(f"version bytes {header[14]:#04x} {header[15]:#04x}")
    status = words[5]
    if (status >> 9) & 0xF:
        raise FormatError("header word 5 bits 12:9 not zero")
    try:
        reason = Reason((status >> 14) & 0x3)
    except ValueError:
        raise FormatError("close reason 0") from None
    if reason == Reason.IDLE and not idle_close:
        raise FormatError("idle close in the base revision")

    payload = status & 0x1FF
    if payload != len(words) - HEADER_WORDS:
        raise FormatError(f"payload count {payload} with {len(words) - HEADER_WORDS} payload words")
    if limit is not None:
        effective = clamp_limit(limit)
        if payload > effective:
            raise FormatError(f"payload {payload} above the limit {effective}")
        if reason == Reason.FULL and payload + 3 <= effective:
            raise FormatError(f"full frame of {payload} words where any record fits below {effective}")
    if reason == Reason.IDLE and payload < IDLE_CLOSE_PAYLOAD:
        raise FormatError(f"idle close with {payload} payload words")

    records = []
    position = HEADER_WORDS
    while position < len(words):
        count = record_length(words[position])
        if position + count > len(words):
            raise FormatError(f"record at word {position} straddles the end of the frame")
        decode(words, position)
        records.append(list(words[position:position + count]))
        position += count

    lost = bool((status >> 13) & 1)
    if lost != any(record_lost(record[0]) for record in records):
        raise FormatError("frame lost flag differs from its records")

    return Frame(
        sequence=words[4],
        open_time=(status >> 16) << 32 | words[6],
        reason=reason,
        lost=lost,
        records=records,
        destination=int.from_bytes(header[0:6], "big"),
        source=int.from_bytes(header[6:12], "big"),
        ethertype=int.from_bytes(header[12:14], "big"),
    )


class Packer:
    def __init__(self, limit=PAYLOAD_LIMIT_DEFAULT, destination=DESTINATION_DEFAULT,
                 source=SOURCE_DEFAULT, ethertype=ETHERTYPE_DEFAULT):
        self.limit = limit
        self.destination = destination
        self.source = source
        self.ethertype = ethertype
        self.sequence = 0
        self.open = None
        self.frames = []

    def push(self, record, timestamp=0):
        limit = clamp_limit(self.limit)
        if self.open is not None and self.open.payload + len(record) > limit:
            self.close(Reason.FULL)
        if self.open is None:
            self.open = Frame(self.sequence, timestamp & TIMESTAMP_MASK, destination=self.destination,
                              source=self.source, ethertype=self.ethertype)
            self.sequence = (self.sequence + 1) & SEQUENCE_MASK
        self.open.records.append(list(record))
        self.open.lost |= record_lost(record[0])
        if self.open.payload >= limit:
            self.close(Reason.FULL)

    def close(self, reason):
        if self.open is None:
            return
        self.open.reason = reason
        self.frames.append(self.open)
        self.open = None

    def flush(self):
        self.close(Reason.FLUSH)


class Receiver:
    def __init__(self, hist_depth=4, time_interval=None, limit=None, idle_close=False):
        self.decoder = Decoder(hist_depth, time_interval)
        self.pairing = Pairing()
        self.limit = limit
        self.idle_close = idle_close
        self.last_sequence = None
        # words of the frames received last, by sequence number (the last two
        # numbers), against which a resent frame is compared
        self.recent = {}
        self.pending_full = None
        self.repeated = 0
        self.gaps = 0
        self.restarts = 0

    def lose_sync(self):
        self.decoder.lose_sync()
        self.pairing.stop()
        self.pending_full = None

    def receive(self, words):
        frame = parse_frame(words, self.limit, self.idle_close)
        sequence = frame.sequence

        if self.last_sequence is not None:
            expected = (self.last_sequence + 1) & SEQUENCE_MASK
            # After a MAC reset the output resends its full buffers, at most
            # the last two frames, word for word: a frame identical to the
            # last one received with its number is dropped. A frame that
            # only shares the number is new (a core reset restarts the
            # numbers at 0).
            if self.recent.get(sequence) == list(words):
                self.repeated += 1
                return []
            if sequence == 0:
                self.restarts += 1
                self.decoder = Decoder(self.decoder.hist_depth, self.decoder.time_interval)
                self.pairing = Pairing()
                self.pending_full = None
                self.recent = {}
            elif sequence != expected:
                self.gaps += 1
                self.lose_sync()
        self.last_sequence = sequence
        self.recent = {number: frame_words for number, frame_words in self.recent.items()
                       if number == (sequence - 1) & SEQUENCE_MASK}
        self.recent[sequence] = list(words)

        if self.pending_full is not None and self.limit is not None:
            payload = self.pending_full.payload
            following = len(frame.records[0])
            if payload != clamp_limit(self.limit) and payload + following <= clamp_limit(self.limit):
                raise StreamError(f"frame {self.pending_full.sequence} closed full with {payload} words, "
                                  f"but the next record of {following} words fits")
        self.pending_full = frame if frame.reason == Reason.FULL else None

        traced = []
        for record in frame.records:
            item = self.decoder.record(decode(record))
            if item is not None:
                traced.append(item)
                self.pairing.traced(item)
        return traced
