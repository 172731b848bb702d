from dataclasses import dataclass

from .records import ADDRESS_MASK, DELTA_LIMIT, TIMESTAMP_MASK, Kind, Record

HIST_DEPTH_RANGE = range(2, 9)
TIME_INTERVAL_DEFAULT = 256


@dataclass(frozen=True)
class AddressEvent:
    timestamp: int
    id: int
    address: int
    length: int
    quiet: bool = False


@dataclass(frozen=True)
class ResponseEvent:
    timestamp: int
    id: int
    resp: int = 0
    last: bool = True


def address_offset(address, base):
    difference = (address - base) & ADDRESS_MASK
    return difference - (1 << 32) if difference >> 31 else difference


def effective_interval(value):
    return max(value & 0xFFFF, 1)


class History:
    def __init__(self, depth):
        if depth not in HIST_DEPTH_RANGE:
            raise ValueError(f"HIST_DEPTH {depth} outside 2 to 8")
        self.depth = depth
        self.clear()

    def clear(self):
        self.entries = [None] * self.depth
        self.pointer = 0

    def match(self, address, length):
        for index, entry in enumerate(self.entries):
            if entry is None or entry[1] != length:
                continue
            offset = address_offset(address, entry[0])
            if -128 <= offset <= 127:
                return index, offset
        return None

    def hit(self, index, address):
        self.entries[index] = (address, self.entries[index][1])

    def replace(self, address, length):
        self.entries[self.pointer] = (address, length)
        self.pointer = (self.pointer + 1) % self.depth


class ChannelCoder:
    def __init__(self, channel, hist_depth=4, time_interval=TIME_INTERVAL_DEFAULT):
        self.channel = channel
        self.history = History(hist_depth)
        self.time_interval = time_interval
        self.reset()

    def reset(self):
        self.lost = False
        self.disable()

    def disable(self):
        self.previous = None
        self.previous_cycle = None
        self.since_time = 0

    def drop(self):
        self.lost = True

    def time_due(self, cycle):
        # Capture counts the cycles from the previous event and saturates at 2^31, so an event
        # 2^48 cycles or more after the previous one is far although the difference of the two
        # timestamps modulo 2^48 may be small. Event timestamps are cycle numbers here, and only
        # the records carry them modulo 2^48.
        if self.previous is None:
            return True
        if self.since_time >= effective_interval(self.time_interval):
            return True
        return cycle - self.previous_cycle >= DELTA_LIMIT

    def code(self, event):
        timestamp = event.timestamp & TIMESTAMP_MASK
        records = []

        if self.time_due(event.timestamp):
            records.append(Record(self.channel, Kind.TIME, timestamp=timestamp))
            self.history.clear()
            self.previous = timestamp
            self.since_time = 0

        delta = (timestamp - self.previous) & TIMESTAMP_MASK
        self.previous = timestamp
        self.previous_cycle = event.timestamp
        self.since_time += 1
        lost = self.lost
        self.lost = False

        if isinstance(event, ResponseEvent):
            records.append(Record(self.channel, Kind.RESPONSE, lost, event.id, last=event.last,
                                  resp=event.resp, delta=delta))
            return records

        match = self.history.match(event.address, event.length)
        if match is None:
            self.history.replace(event.address, event.length)
            records.append(Record(self.channel, Kind.MISS, lost, event.id, event.quiet,
                                  length=event.length, address=event.address, delta=delta))
        else:
            index, offset = match
            self.history.hit(index, event.address)
            records.append(Record(self.channel, Kind.HIT, lost, event.id, event.quiet,
                                  index=index, offset=offset, delta=delta))
        return records
