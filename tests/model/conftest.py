import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import AddressEvent, ResponseEvent  # noqa: E402
from model.records import DECERR, OKAY, SLVERR  # noqa: E402

LENGTHS = (0, 1, 3, 7, 15, 255)


def random_gap(rng):
    choice = rng.random()
    if choice < 0.1:
        return 0
    if choice < 0.75:
        return rng.randrange(1, 70)
    if choice < 0.97:
        return rng.randrange(70, 40000)
    return (1 << 31) + rng.randrange(-3, 3) * rng.choice((1, 1 << 20))


def random_stream(rng, channel, count, start):
    timestamp = start
    bases = [rng.randrange(1 << 32) for _ in range(10)] + [0xFFFF_FFC0, 0x40]
    lengths = [rng.choice(LENGTHS) for _ in bases]
    steps = []
    for _ in range(count):
        roll = rng.random()
        if roll < 0.03:
            steps.append(("drop", None))
            continue
        if roll < 0.04:
            steps.append(("disable", None))
            continue
        timestamp += random_gap(rng)
        if rng.random() < 0.6:
            slot = rng.randrange(len(bases))
            address = (bases[slot] + rng.randrange(-200, 200)) & 0xFFFF_FFFF
            if rng.random() < 0.7:
                bases[slot] = address
            length = lengths[slot] if rng.random() < 0.85 else rng.choice(LENGTHS)
            event = AddressEvent(timestamp, rng.randrange(64), address, length, rng.random() < 0.2)
        else:
            last = channel % 2 == 1 or rng.random() < 0.6
            resp = rng.choice((OKAY, SLVERR, DECERR)) if last else rng.choice((SLVERR, DECERR))
            event = ResponseEvent(timestamp, rng.randrange(64), resp, last)
        steps.append(("event", event))
    return steps


@pytest.fixture
def rng():
    return random.Random(1)


@pytest.fixture
def make_stream():
    return random_stream
