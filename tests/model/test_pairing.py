import pytest

from model import AddressEvent, ChannelCapture, ChannelCoder, Decoder, Kind, Pairing, ResponseEvent, Traced
from model.records import DECERR, OKAY, SLVERR


class Port:
    def __init__(self, channel=0):
        self.channel = channel
        self.capture = ChannelCapture(write=channel % 2 == 1)
        self.coder = ChannelCoder(channel, 4)
        self.decoder = Decoder(4, 256)
        self.pairing = Pairing()
        self.records = []
        self.cycle = 0

    def step(self, address=None, response=None, gap=1):
        self.cycle += gap
        events = self.capture.cycle(self.cycle, address, response)
        for event in events:
            for record in self.coder.code(event):
                self.records.append(record)
                item = self.decoder.record(record)
                if item is not None:
                    self.pairing.traced(item)
        return events

    def drop(self, address=None, response=None, gap=1):
        self.cycle += gap
        for _ in self.capture.cycle(self.cycle, address, response):
            self.coder.drop()

    def paired(self):
        return [(pair.id, pair.address, pair.resp) for pair in self.pairing.pairs]


# capture and the quiet flag

def test_quiet_counts_responses_of_the_same_cycle():
    capture = ChannelCapture()
    assert capture.cycle(0, (1, 0x100, 0))[0].quiet
    assert not capture.cycle(1, (1, 0x200, 0))[0].quiet
    capture.cycle(2, None, (1, OKAY, True))
    events = capture.cycle(3, (2, 0x300, 0), (1, OKAY, True))
    assert [type(event) for event in events] == [AddressEvent, ResponseEvent]
    assert events[0].quiet


def test_data_beats_are_not_traced():
    capture = ChannelCapture()
    capture.cycle(0, (1, 0x100, 3))
    assert capture.cycle(1, None, (1, OKAY, False)) == []
    assert capture.cycle(2, None, (1, DECERR, False)) == [ResponseEvent(2, 1, DECERR, False)]
    assert capture.outstanding == 1
    assert capture.cycle(3, None, (1, OKAY, True)) == [ResponseEvent(3, 1, OKAY, True)]
    assert capture.outstanding == 0


def test_write_response_always_last():
    capture = ChannelCapture(write=True)
    capture.cycle(0, (4, 0x100, 0))
    assert capture.cycle(1, None, (4, OKAY, False)) == [ResponseEvent(1, 4, OKAY, True)]
    assert capture.outstanding == 0


def test_outstanding_count_saturates():
    capture = ChannelCapture()
    capture.cycle(0, None, (1, OKAY, True))
    assert capture.outstanding == 0
    for cycle in range(600):
        capture.cycle(cycle, (1, cycle, 0))
    assert capture.outstanding == 511
    capture.cycle(700, None, (1, OKAY, True))
    assert capture.outstanding == 510


def test_responses_off_still_count():
    capture = ChannelCapture()
    capture.cycle(0, (1, 0x100, 0))
    assert capture.cycle(1, None, (1, OKAY, True), responses=False) == []
    assert capture.cycle(2, (1, 0x200, 0))[0].quiet


# pairing

def test_kth_response_pairs_with_kth_address_per_id():
    port = Port()
    port.step((3, 0x1000, 0))
    port.step((5, 0x2000, 0))
    port.step((3, 0x3000, 0))
    port.step(None, (5, OKAY, True))
    port.step(None, (3, SLVERR, True))
    port.step((5, 0x4000, 0))
    port.step(None, (3, OKAY, True))
    port.step(None, (5, OKAY, True))
    assert port.paired() == [(5, 0x2000, OKAY), (3, 0x1000, SLVERR), (3, 0x3000, OKAY), (5, 0x4000, OKAY)]
    assert port.pairing.unmatched == []


def test_no_pairing_before_a_quiet_address():
    port = Port()
    port.capture.outstanding = 2
    port.step((1, 0x1000, 0))
    port.step(None, (7, OKAY, True))
    port.step(None, (7, OKAY, True))
    port.step(None, (1, OKAY, True))
    assert port.paired() == []
    port.step((1, 0x2000, 0))
    port.step(None, (1, DECERR, True))
    assert port.paired() == [(1, 0x2000, DECERR)]


def test_response_in_cycle_of_quiet_address_belongs_before_it():
    port = Port()
    port.step((2, 0x4000, 0))
    port.step((2, 0x5000, 0), (2, OKAY, True))
    assert [record.quiet for record in port.records if record.kind != Kind.RESPONSE][-2:] == [True, True]
    port.step(None, (2, SLVERR, True))
    assert port.paired() == [(2, 0x4000, OKAY), (2, 0x5000, SLVERR)]
    assert port.pairing.unmatched == []

    # the same cycle on a live start, where the earlier address was never seen
    port = Port()
    port.capture.outstanding = 1
    port.step((2, 0x5000, 0), (2, OKAY, True))
    port.step(None, (2, SLVERR, True))
    assert port.paired() == [(2, 0x5000, SLVERR)]
    assert port.pairing.unmatched == []


def test_error_beats_of_one_burst_are_not_paired():
    port = Port()
    port.step((6, 0x8000, 3))
    port.step((6, 0x9000, 0))
    port.step(None, (6, DECERR, False))
    port.step(None, (6, OKAY, False))
    port.step(None, (6, DECERR, False))
    port.step(None, (6, DECERR, True))
    port.step(None, (6, OKAY, True))
    assert port.paired() == [(6, 0x8000, DECERR), (6, 0x9000, OKAY)]
    assert len(port.pairing.error_beats) == 2
    assert all(not item.event.last for item in port.pairing.error_beats)


def test_lost_flag_stops_pairing_until_quiet_address():
    port = Port()
    port.step((1, 0x1000, 0))
    port.step((1, 0x2000, 0))
    port.step((1, 0x2800, 0))
    port.drop(None, (1, OKAY, True))
    port.step(None, (1, SLVERR, True))
    assert port.records[-1].lost
    port.step((1, 0x3000, 0))
    assert not port.records[-1].quiet
    port.step(None, (1, OKAY, True))
    port.step(None, (1, OKAY, True))
    assert port.paired() == []

    port.step((1, 0x4000, 0))
    assert port.records[-1].quiet
    port.step(None, (1, SLVERR, True))
    assert port.paired() == [(1, 0x4000, SLVERR)]


def test_write_channel_pairing():
    port = Port(5)
    port.step((9, 0xA000, 1))
    port.step((9, 0xB000, 1))
    port.step(None, (9, SLVERR, False))
    port.step(None, (9, OKAY, False))
    assert port.paired() == [(9, 0xA000, SLVERR), (9, 0xB000, OKAY)]


# wrong inputs are flagged

def test_response_without_address_is_unmatched():
    port = Port()
    port.step((1, 0x1000, 0))
    wrong = Traced(0, False, ResponseEvent(port.cycle + 1, 2, OKAY, True))
    port.pairing.traced(wrong)
    assert port.pairing.unmatched == [wrong]
    assert not port.pairing.active[0]


@pytest.mark.parametrize("change", ["lost", "quiet"])
def test_pairing_needs_the_quiet_flag_and_no_lost_flag(change):
    events = [AddressEvent(1, 4, 0x1000, 0, quiet=True), ResponseEvent(2, 4, OKAY, True)]
    pairing = Pairing()
    for event in events:
        pairing.traced(Traced(0, False, event))
    assert len(pairing.pairs) == 1

    pairing = Pairing()
    if change == "quiet":
        events[0] = AddressEvent(1, 4, 0x1000, 0, quiet=False)
    for number, event in enumerate(events):
        pairing.traced(Traced(0, change == "lost" and number == 1, event))
    assert pairing.pairs == []
