from collections import deque
from dataclasses import dataclass

from .compressor import AddressEvent, History, ResponseEvent, effective_interval
from .records import ADDRESS_MASK, CHANNELS, TIMESTAMP_MASK, Kind


class StreamError(ValueError):
    pass


@dataclass(frozen=True)
class Traced:
    channel: int
    lost: bool
    event: object


@dataclass(frozen=True)
class Pair:
    channel: int
    id: int
    address: int
    length: int
    resp: int
    address_time: int
    response_time: int


class _ChannelState:
    def __init__(self, depth):
        self.history = History(depth)
        self.state = "start"
        self.previous = None
        self.after_time = False
        self.since_time = 0


class Decoder:
    def __init__(self, hist_depth=4, time_interval=None):
        self.hist_depth = hist_depth
        self.time_interval = time_interval
        self.channels = [_ChannelState(hist_depth) for _ in range(CHANNELS)]
        self.skipped = [0] * CHANNELS

    def lose_sync(self, channel=None):
        selected = range(CHANNELS) if channel is None else [channel]
        for number in selected:
            self.channels[number].state = "lost"

    def record(self, record):
        channel = self.channels[record.channel]
        name = f"channel {record.channel}"

        if record.kind == Kind.TIME:
            if channel.state == "synced" and channel.after_time:
                raise StreamError(f"{name}: time record not followed by its event record")
            channel.history.clear()
            channel.previous = record.timestamp
            channel.state = "synced"
            channel.after_time = True
            channel.since_time = 0
            return None

        if channel.state == "lost":
            self.skipped[record.channel] += 1
            return None
        if channel.state == "start":
            raise StreamError(f"{name}: event record before the first time record")
        if channel.after_time and record.delta != 0:
            raise StreamError(f"{name}: record after a time record with delta {record.delta}")
        if self.time_interval is not None and channel.since_time >= effective_interval(self.time_interval):
            raise StreamError(f"{name}: {channel.since_time} event records without a time record")

        timestamp = (channel.previous + record.delta) & TIMESTAMP_MASK
        channel.previous = timestamp
        channel.after_time = False
        channel.since_time += 1

        if record.kind == Kind.RESPONSE:
            event = ResponseEvent(timestamp, record.id, record.resp, record.last)
            return Traced(record.channel, record.lost, event)

        history = channel.history
        if record.kind == Kind.HIT:
            if record.index >= history.depth or history.entries[record.index] is None:
                raise StreamError(f"{name}: hit on empty or missing entry {record.index}")
            base, length = history.entries[record.index]
            address = (base + record.offset) & ADDRESS_MASK
            if history.match(address, length) != (record.index, record.offset):
                raise StreamError(f"{name}: hit on entry {record.index} where a lower entry hits")
            history.hit(record.index, address)
        else:
            address = record.address
            length = record.length
            match = history.match(address, length)
            if match is not None:
                raise StreamError(f"{name}: miss record for {address:#010x}, which hits entry {match[0]}")
            history.replace(address, length)

        event = AddressEvent(timestamp, record.id, address, length, record.quiet)
        return Traced(record.channel, record.lost, event)


class Pairing:
    def __init__(self):
        self.active = [False] * CHANNELS
        self.waiting = [{} for _ in range(CHANNELS)]
        self.closing = [(None, {}) for _ in range(CHANNELS)]
        self.pairs = []
        self.unmatched = []
        self.error_beats = []

    def stop(self, channel=None):
        selected = range(CHANNELS) if channel is None else [channel]
        for number in selected:
            self.active[number] = False
            self.waiting[number] = {}
            self.closing[number] = (None, {})

    def traced(self, item):
        channel = item.channel
        event = item.event
        if item.lost:
            self.stop(channel)

        if isinstance(event, AddressEvent):
            if event.quiet:
                earlier = self.waiting[channel] if self.active[channel] else {}
                self.closing[channel] = (event.timestamp, earlier)
                self.active[channel] = True
                self.waiting[channel] = {}
            if self.active[channel]:
                self.waiting[channel].setdefault(event.id, deque()).append(event)
            return None

        if not event.last:
            self.error_beats.append(item)
            return None
        if not self.active[channel]:
            return None

        # a response in the cycle of a quiet address closes a transaction issued before it
        quiet_time, earlier = self.closing[channel]
        if event.timestamp == quiet_time:
            queue = earlier.get(event.id)
            if not queue:
                return None
        else:
            queue = self.waiting[channel].get(event.id)
        if not queue:
            self.unmatched.append(item)
            self.stop(channel)
            return None
        address = queue.popleft()
        pair = Pair(channel, event.id, address.address, address.length, event.resp,
                    address.timestamp, event.timestamp)
        self.pairs.append(pair)
        return pair
