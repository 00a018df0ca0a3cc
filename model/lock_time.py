import math
import random
import sys

import channel
import retime_model as model
from check_model import LOCK_TOLERANCE, bit_distance

START_PHASES = [index / 40 for index in range(40)]


def nrz_signal(length, bit_period, offset, seed, amplitude=channel.AMPLITUDE):
    generator = random.Random(seed)
    first = -channel.PULSE_SPAN - 2
    count = int(length / bit_period) + 2 * channel.PULSE_SPAN + 4
    levels = [generator.choice((-1, 1)) for _ in range(count)]

    samples = []
    for n in range(length):
        u = (n - offset) / bit_period
        centre = int(math.floor(u + 0.5))
        value = sum(levels[k - first] * channel.pulse(u - k)
                    for k in range(centre - channel.PULSE_SPAN, centre + channel.PULSE_SPAN + 1))
        samples.append(max(-32, min(31, int(math.floor(amplitude * value + 0.5)))))
    return samples


def lock_position(phases, bit_period, offset):
    """First position from which every sampling instant is within the tolerance of a bit centre."""
    position = len(phases)
    while position > 0 and bit_distance(position - 1 + phases[position - 1] / 65536, bit_period, offset) < LOCK_TOLERANCE:
        position -= 1
    return position


def bit_count(length, bit_period, offset):
    return sum(1 for k in range(int(length / bit_period) + 2) if k * bit_period + offset < length)


def main():
    # pr4 at the design's taps
    coefficients = model.table(10)
    worst = (0, None, None)
    for bit_period in (0.998, 1.0, 1.002):
        for offset in START_PHASES:
            samples = channel.read_signal(6000, bit_period, offset, seed=31, noise=0.0)
            phases, _ = model.forward_loop(samples, model.RESET_REGISTERS, coefficients)
            worst = max(worst, (lock_position(phases, bit_period, offset), bit_period, offset))
    print(f"PR4, TAPS 10, 6000 samples: latest lock at {worst[0]} (bit period {worst[1]}, start phase {worst[2]})")

    # nrz at the shortest interpolator
    bit_period = 1.0019
    worst = (0, None)
    excess = (0, None)
    for offset in START_PHASES:
        samples = nrz_signal(20000, bit_period, offset, seed=31)
        result = model.retime_sector(samples, taps=6)
        worst = max(worst, (lock_position(result.forward_phases, bit_period, offset), offset))
        excess = max(excess, (len(result.values) - bit_count(len(samples), bit_period, offset), offset))
    print(f"NRZ, TAPS 6, bit period {bit_period}, 20000 samples: latest lock at {worst[0]} (start phase {worst[1]}), "
          f"at most {excess[0]} output samples over the bits (start phase {excess[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
