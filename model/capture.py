from .compressor import AddressEvent, ResponseEvent
from .records import OKAY

OUTSTANDING_MAX = 511


def response_traced(resp, last):
    return last or resp != OKAY


class ChannelCapture:
    def __init__(self, write=False):
        self.write = write
        self.reset()

    def reset(self):
        self.outstanding = 0

    def cycle(self, timestamp, address=None, response=None, responses=True):
        events = []

        # count the response first, so an address in the same cycle sees it gone
        if response is not None:
            ident, resp, last = response
            if self.write:
                last = True
            if last:
                self.outstanding = max(self.outstanding - 1, 0)

        if address is not None:
            ident_address, value, length = address
            quiet = self.outstanding == 0
            self.outstanding = min(self.outstanding + 1, OUTSTANDING_MAX)
            events.append(AddressEvent(timestamp, ident_address, value, length, quiet))

        if response is not None and responses and response_traced(resp, last):
            events.append(ResponseEvent(timestamp, ident, resp, last))
        return events
