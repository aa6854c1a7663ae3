# Time-domain head

from collections import deque

from .fixed import check_signed, check_unsigned, sat16, sign

HEAD_TAPS = 8
UPDATE_DELAY = 3


class Head:

    def __init__(self, taps=HEAD_TAPS):
        if not 8 <= taps <= 16:
            raise ValueError(f"taps = {taps} is outside 8 to 16")
        self.weights = [0] * taps
        self.delay = [0] * taps
        self.pending = deque()

    def sample(self, tx_ref, rx_sample, shift=8, freeze=False):
        check_signed("tx_ref", tx_ref, 14)
        check_signed("rx_sample", rx_sample, 14)
        check_unsigned("shift", shift, 4)

        # apply the update of the sample three back
        if len(self.pending) == UPDATE_DELAY:
            error, line = self.pending.popleft()
            if not freeze:
                step = sign(error)
                self.weights = [sat16(w + step * (d >> shift)) for w, d in zip(self.weights, line)]

        # shift the delay line
        self.delay = [tx_ref] + self.delay[:-1]

        # form the estimate and the cancelled sample
        estimate = sum(w * d for w, d in zip(self.weights, self.delay)) >> 13
        error = sat16((rx_sample << 2) - estimate)

        self.pending.append((error, list(self.delay)))
        return error


def run(samples, shift=8, freeze=False, taps=HEAD_TAPS):
    head = Head(taps)
    return [head.sample(tx_ref, rx_sample, shift, freeze) for tx_ref, rx_sample in samples], head
