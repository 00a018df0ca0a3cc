import math
import random

AMPLITUDE = 20.0
NOISE = 1.0
PULSE_SPAN = 16


def pulse(t):
    if abs(t) >= PULSE_SPAN:
        return 0.0
    window = 0.5 * (1.0 + math.cos(math.pi * t / PULSE_SPAN))
    if t == 0.0:
        return window
    return window * math.sin(math.pi * t) / (math.pi * t)


def read_signal(length, bit_period, offset, seed, amplitude=AMPLITUDE, noise=NOISE):
    """Samples 0 to length-1 of a PR4 read signal, bit k centred at k * bit_period + offset."""
    generator = random.Random(seed)

    # bits from -PULSE_SPAN - 2 so that every sample sees a full pulse span
    first = -PULSE_SPAN - 2
    count = int(length / bit_period) + 2 * PULSE_SPAN + 4
    data = [generator.choice((-1, 1)) for _ in range(count + 2)]
    levels = [(data[index + 2] - data[index]) // 2 for index in range(count)]

    samples = []
    for n in range(length):
        u = (n - offset) / bit_period
        centre = int(math.floor(u + 0.5))
        value = 0.0
        for k in range(centre - PULSE_SPAN, centre + PULSE_SPAN + 1):
            level = levels[k - first]
            if level:
                value += level * pulse(u - k)
        value = amplitude * value
        if noise:
            value += generator.gauss(0.0, noise)
        samples.append(max(-32, min(31, int(math.floor(value + 0.5)))))
    return samples

