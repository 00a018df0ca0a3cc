"""Polyphase interpolator coefficients, shared by the reference model and the RTL table."""

import math

PHASES = 32
SCALE = 128
DEFAULT_TAPS = 10


def table(taps=DEFAULT_TAPS):
    """Return table[p][k], the weight of sample j - taps/2 + 1 + k at phase p/32 of position j."""
    rows = []
    for phase in range(PHASES):
        mu = phase / PHASES
        weights = []
        for k in range(taps):
            t = k - taps // 2 + 1 - mu
            half_width = taps / 2 + 1
            window = 0.5 * (1.0 + math.cos(math.pi * t / half_width)) if abs(t) < half_width else 0.0
            sinc = 1.0 if t == 0 else math.sin(math.pi * t) / (math.pi * t)
            weights.append(sinc * window)
        total = sum(weights)
        rows.append([int(math.floor(SCALE * w / total + 0.5)) for w in weights])
    return rows


if __name__ == "__main__":
    for row in table():
        print(row, sum(row))
