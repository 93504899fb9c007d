# ============================================================================
# channel.py
# PAM3 link seen after the feed-forward equalizer
# ============================================================================

import math

import numpy as np

SAMPLE_MIN = -512
SAMPLE_MAX = 511


def random_symbols(rng, count):
    return rng.integers(-1, 2, size=count)


def delayed(symbols, delay):
    out = np.zeros(len(symbols), dtype=np.int64)
    if delay < len(symbols):
        out[delay:] = symbols[:len(symbols) - delay]
    return out


class Channel:
    """Residual ISI, DFE tail, connector reflections and noise.

    A reflection is (delay, taps): taps[j] scales the local transmit symbol
    delay + j symbols back.
    """

    def __init__(self, h0=128, h1=0, h2=0, tail=None, reflections=(), noise_rms=0.0):
        self.h0 = h0
        self.h1 = h1
        self.h2 = h2
        self.tail = dict(tail or {})
        self.reflections = [(delay, list(taps)) for delay, taps in reflections]
        self.noise_rms = noise_rms

    def snr_db(self):
        """Main cursor power over noise power, PAM3 with equal symbol rates."""
        if self.noise_rms == 0:
            return math.inf
        return 10 * math.log10(self.h0 ** 2 * 2 / 3 / self.noise_rms ** 2)

    def receive(self, remote, local, rng):
        remote = np.asarray(remote, dtype=np.int64)
        local = np.asarray(local, dtype=np.int64)
        x = (self.h0 * remote
             + self.h1 * delayed(remote, 1)
             + self.h2 * delayed(remote, 2)).astype(np.float64)
        for delay, coef in self.tail.items():
            x += coef * delayed(remote, delay)
        for delay, taps in self.reflections:
            for tap, coef in enumerate(taps):
                x += coef * delayed(local, delay + tap)
        if self.noise_rms:
            x += rng.normal(0.0, self.noise_rms, len(x))
        return np.clip(np.rint(x), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
