import argparse
import math
import sys

import channel
import retime_model as model

LOCK_TOLERANCE = 0.1
LOCK_START = 1000
AGREEMENT_TOLERANCE = 0.06
SPLICE_LENGTHS = (1, 2, 63, 64, 65, 100, 127, 128, 502, 503, 1024)


def specified_table(taps):
    half_width = taps / 2 + 1
    rows = []
    for row in range(32):
        delay = row / 32
        weights = []
        for k in range(taps):
            t = k - taps // 2 + 1 - delay
            window = 0.5 * (1.0 + math.cos(math.pi * t / half_width)) if abs(t) < half_width else 0.0
            sinc = 1.0 if t == 0 else math.sin(math.pi * t) / (math.pi * t)
            weights.append(window * sinc)
        total = sum(weights)
        rows.append([int(math.floor(128 * weight / total + 0.5)) for weight in weights])
    return rows


def bit_distance(instant, bit_period, offset):
    nearest = math.floor((instant - offset) / bit_period + 0.5)
    return abs(instant - (nearest * bit_period + offset))


def phase_distance(first, second):
    return abs(model.phase_difference(first, second)) / 65536


# checks

def check_table():
    failures = []
    notes = []
    for taps in (6, 8, 10):
        rows = model.table(taps)
        sums = [sum(row) for row in rows]
        notes.append(f"TAPS {taps} row sums {min(sums)} to {max(sums)}")
        if rows != specified_table(taps):
            failures.append(f"TAPS {taps}: table is not the specified windowed sinc (half-width TAPS/2+1, DC gain 128)")
        if any(not -256 <= weight <= 255 for row in rows for weight in row):
            failures.append(f"TAPS {taps}: a coefficient does not fit 9 bits")
    return failures, ", ".join(notes)


def check_lock():
    coefficients = model.table(8)
    failures = []
    worst_overall = 0.0
    for bit_period in (1.0, 1.002, 0.998):
        # offsets near 0.5 at bit period 1 start on the detector's hang-up point and lock later
        for offset in (0.2, 0.8):
            samples = channel.read_signal(3000, bit_period, offset, seed=31, noise=0.0)
            phases, _ = model.forward_loop(samples, model.RESET_REGISTERS, coefficients)
            worst = max(bit_distance(position + phases[position] / 65536, bit_period, offset)
                        for position in range(LOCK_START, len(samples)))
            worst_overall = max(worst_overall, worst)
            if worst >= LOCK_TOLERANCE:
                failures.append(f"bit period {bit_period} offset {offset}: {worst:.3f} sample from a bit centre")
    return failures, f"worst distance from a bit centre after {LOCK_START} samples {worst_overall:.3f} sample"


def check_backward():
    coefficients = model.table(8)
    registers = model.RESET_REGISTERS
    failures = []
    worst_agreeing = 0.0
    least_negated = 1.0
    for bit_period in (1.002, 0.998):
        samples = channel.read_signal(6 * model.WINDOW, bit_period, 0.3, seed=32, noise=0.0)
        phases, frequencies = model.forward_loop(samples, registers, coefficients)

        # window 0 is left out because the forward loop is still locking there
        for start in range(model.WINDOW, len(samples), model.WINDOW):
            length = model.WINDOW
            forward = phases[start:start + length]
            seed_phase, seed_frequency = model.backward_seed(forward, frequencies[start:start + length], length - 1)
            first, end = model.splice_region(length)

            backward = model.backward_loop(samples, start, length, seed_phase, seed_frequency,
                                           registers, coefficients, first)
            point, _ = model.splice(forward, backward, length)
            at_point = phase_distance(backward[point], forward[point])
            worst = max(phase_distance(backward[position], forward[position]) for position in range(first, end))
            worst_agreeing = max(worst_agreeing, worst)
            if at_point >= AGREEMENT_TOLERANCE or worst >= AGREEMENT_TOLERANCE:
                failures.append(f"bit period {bit_period} window at {start}: distance {at_point:.3f} at s, "
                                f"{worst:.3f} in the region")

            negated = model.backward_loop(samples, start, length, seed_phase, -seed_frequency,
                                          registers, coefficients, first)
            worst = max(phase_distance(negated[position], forward[position]) for position in range(first, end))
            least_negated = min(least_negated, worst)
            if worst < AGREEMENT_TOLERANCE:
                failures.append(f"bit period {bit_period} window at {start}: negated frequency agrees too "
                                f"({worst:.3f} in the region)")
    return failures, (f"largest distance in the region {worst_agreeing:.3f} sample, "
                      f"with negated frequency at least {least_negated:.3f}")


def check_splice():
    coefficients = model.table(8)
    registers = model.RESET_REGISTERS
    failures = []
    for length in SPLICE_LENGTHS:
        samples = channel.read_signal(model.WINDOW + length, 1.0005, 0.4, seed=33)
        phases, frequencies = model.forward_loop(samples, registers, coefficients)
        windows = model.retime_windows(samples, phases, frequencies, registers, coefficients)
        if windows[-1].length != length:
            failures.append(f"length {length}: last window holds {windows[-1].length} samples")
        for window in windows:
            first, end = window.region
            if end - first > 64:
                failures.append(f"length {length}, window at {window.start}: region [{first}, {end}) is over 64 positions")
            if not first <= window.point < end:
                failures.append(f"length {length}, window at {window.start}: s = {window.point} outside [{first}, {end})")
            if len(window.trajectory) != window.length or None in window.trajectory:
                failures.append(f"length {length}, window at {window.start}: trajectory has unwritten positions")
    return failures, f"last-window lengths {', '.join(str(length) for length in SPLICE_LENGTHS)}"


def check_output():
    failures = []

    # bit centres close to the samples keep the phase near zero, where it wraps both ways
    samples = channel.read_signal(8000, 0.99995, 0.05, seed=34)
    result = model.retime_sector(samples)
    trajectory = result.trajectory
    upward = 0
    downward = 0
    for position in range(1, len(trajectory)):
        step = model.phase_difference(trajectory[position], trajectory[position - 1])
        if step > 0 and trajectory[position] < trajectory[position - 1]:
            upward += 1
        if step < 0 and trajectory[position] > trajectory[position - 1]:
            downward += 1
    if upward == 0 or downward == 0:
        failures.append(f"sector does not wrap both ways (U = {upward}, D = {downward})")

    expected = len(samples) - upward + downward
    if len(result.values) != expected:
        failures.append(f"{len(result.values)} output samples, N - U + D = {expected}")
    if result.slips != upward + downward:
        failures.append(f"slip count {result.slips}, U + D = {upward + downward}")

    instants = [position + phase / 65536 for position, phase in result.points]
    steps = [later - earlier for earlier, later in zip(instants, instants[1:])]
    if min(steps) < 0.5 or max(steps) > 1.5:
        failures.append(f"sampling instants step by {min(steps):.3f} to {max(steps):.3f} samples")

    beats = result.beats
    if len(beats) != (len(result.values) + 7) // 8 or [last for _, last in beats].count(True) != 1 or not beats[-1][1]:
        failures.append("output beats do not hold the samples with out_tlast on the last beat only")
    return failures, (f"N = {len(samples)}, U = {upward}, D = {downward}, {len(result.values)} output samples, "
                      f"instant steps {min(steps):.3f} to {max(steps):.3f}")


CHECKS = {
    "table": check_table,
    "lock": check_lock,
    "backward": check_backward,
    "splice": check_splice,
    "output": check_output,
}


# deliberate faults

def break_table_entry():
    original = model.table

    def table(taps=8):
        rows = [list(row) for row in original(taps)]
        rows[5][2] += 1
        return rows
    model.table = table


def break_error_sign():
    original = model.timing_error
    model.timing_error = lambda *values: -original(*values)


def break_negated_frequency():
    original = model.backward_seed

    def backward_seed(*arguments):
        phase, frequency = original(*arguments)
        return phase, -frequency
    model.backward_seed = backward_seed


def break_region_width():
    model.REGION_HALF = 33


def break_splice_gap():
    original = model.splice

    def splice(forward_phases, backward_phases, length):
        point, trajectory = original(forward_phases, backward_phases, length)
        trajectory[point] = None
        return point, trajectory
    model.splice = splice


def break_wrap_rule():
    model.output_points = lambda trajectory: (list(enumerate(trajectory)), 0, 0)


FAULTS = {
    "table-entry": break_table_entry,
    "error-sign": break_error_sign,
    "negated-frequency": break_negated_frequency,
    "region-width": break_region_width,
    "splice-gap": break_splice_gap,
    "wrap-rule": break_wrap_rule,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--break", dest="fault", choices=sorted(FAULTS), help="run against a deliberately broken model")
    parser.add_argument("checks", nargs="*", help=f"checks to run, all by default: {', '.join(CHECKS)}")
    arguments = parser.parse_args()
    unknown = set(arguments.checks) - set(CHECKS)
    if unknown:
        parser.error(f"unknown check {', '.join(sorted(unknown))}")
    if arguments.fault:
        FAULTS[arguments.fault]()
        print(f"model broken: {arguments.fault}")

    failed = 0
    for name in arguments.checks or CHECKS:
        try:
            failures, summary = CHECKS[name]()
        except Exception as error:
            failures, summary = [f"{type(error).__name__}: {error}"], "did not complete"
        print(f"{'FAIL' if failures else 'PASS'} {name}: {summary}")
        for failure in failures:
            print(f"    {failure}")
        failed += bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
