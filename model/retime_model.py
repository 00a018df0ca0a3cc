from dataclasses import dataclass, field

from coefficients import DEFAULT_TAPS, table

WINDOW = 1024
REGION_HALF = 32
INPUT_SAMPLES = 10
OUTPUT_SAMPLES = 8


@dataclass(frozen=True)
class Registers:
    nominal_frequency: int = 0x0000
    loop_gains: int = 0x0032
    slicer_threshold: int = 0x0500

    @property
    def proportional_shift(self):
        return self.loop_gains & 0xF

    @property
    def integral_shift(self):
        return (self.loop_gains >> 4) & 0xF


RESET_REGISTERS = Registers()


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def phase_difference(later, earlier):
    return signed(later - earlier, 16)


# input beats

def unpack_input(beats):
    """Split (in_tdata, in_tlast) beats into sectors of signed samples."""
    sectors = []
    current = []
    for data, last in beats:
        count = INPUT_SAMPLES
        if last:
            count = (data >> 60) & 0xF
            if count == 0 or count > INPUT_SAMPLES:
                count = INPUT_SAMPLES
        for index in range(count):
            current.append(signed(data >> (6 * index), 6))
        if last:
            sectors.append(current)
            current = []
    return sectors


# interpolator

def sample_at(samples, position):
    if 0 <= position < len(samples):
        return samples[position]
    return 0


def interpolate(samples, position, phase, coefficients):
    row = coefficients[phase >> 11]
    base = position - len(row) // 2 + 1
    return sum(weight * sample_at(samples, base + k) for k, weight in enumerate(row))


def interpolate_reversed(samples, position, phase, coefficients):
    row = coefficients[phase >> 11]
    base = position + len(row) // 2
    return sum(weight * sample_at(samples, base - k) for k, weight in enumerate(row))


# phase loop

def decide(value, threshold):
    if value > threshold:
        return 1
    if value < -threshold:
        return -1
    return 0


def timing_error(value, decision, last_value, last_decision):
    return value * last_decision - last_value * decision


class PhaseLoop:
    def __init__(self, registers, phase=0, frequency=0):
        self.registers = registers
        self.phase = phase
        self.frequency = frequency
        self.last_value = 0
        self.last_decision = 0
        self.errors = [0, 0, 0]

    def advance(self, value):
        """Take y(i) at the present phase p(i) and move to p(i+1) and F(i+1)."""
        registers = self.registers
        decision = decide(value, registers.slicer_threshold)
        error = timing_error(value, decision, self.last_value, self.last_decision)
        self.last_value = value
        self.last_decision = decision

        # the pipeline applies e(i-3) at position i
        delayed = self.errors.pop(0)
        self.errors.append(error)

        step = registers.nominal_frequency + (self.frequency >> 8) + (delayed >> registers.proportional_shift)
        self.phase = (self.phase + step) & 0xFFFF
        self.frequency = signed(self.frequency + (delayed >> registers.integral_shift), 24)


def forward_loop(samples, registers, coefficients):
    """p_f(j) and F_f(j) for every position of a sector."""
    loop = PhaseLoop(registers)
    phases = []
    frequencies = []
    for position in range(len(samples)):
        phases.append(loop.phase)
        frequencies.append(loop.frequency)
        loop.advance(interpolate(samples, position, loop.phase, coefficients))
    return phases, frequencies


def backward_seed(forward_phases, forward_frequencies, last):
    return (-forward_phases[last]) & 0xFFFF, forward_frequencies[last]


def backward_loop(samples, start, length, seed_phase, seed_frequency, registers, coefficients, stop=0):
    """p_b(P) of a window for P from length-1 down to stop, None below stop."""
    loop = PhaseLoop(registers, seed_phase, seed_frequency)
    phases = [None] * length
    for position in range(length - 1, stop - 1, -1):
        phases[position] = (-loop.phase) & 0xFFFF
        loop.advance(interpolate_reversed(samples, start + position, loop.phase, coefficients))
    return phases


# splice

def splice_region(length):
    middle = length // 2
    return max(0, middle - REGION_HALF), min(length, middle + REGION_HALF)


def splice(forward_phases, backward_phases, length):
    """Splice position s and the window's trajectory, None where no pass wrote."""
    first, end = splice_region(length)
    point = first
    least = None
    for position in range(first, end):
        distance = abs(phase_difference(backward_phases[position], forward_phases[position]))
        if least is None or distance <= least:
            least = distance
            point = position
    trajectory = forward_phases[:point] + backward_phases[point:length]
    return point, trajectory


# output samples

def output_points(trajectory):
    """(position, phase) of every output sample, with the upward and downward wrap counts."""
    points = [(0, trajectory[0])]
    upward = 0
    downward = 0
    for position in range(1, len(trajectory)):
        earlier = trajectory[position - 1]
        later = trajectory[position]
        step = phase_difference(later, earlier)
        if later < earlier and step > 0:
            upward += 1
            continue
        if later > earlier and step < 0:
            downward += 1
            points.append((position - 1, later))
        points.append((position, later))
    return points, upward, downward


def saturate(value):
    return max(-128, min(127, value >> 5))


def pack_output(values):
    """(out_tdata, out_tlast) beats of one sector, the last one padded with zeros."""
    beats = []
    for first in range(0, len(values), OUTPUT_SAMPLES):
        data = 0
        for index, value in enumerate(values[first:first + OUTPUT_SAMPLES]):
            data |= (value & 0xFF) << (8 * index)
        beats.append((data, first + OUTPUT_SAMPLES >= len(values)))
    return beats


# sector

@dataclass
class Window:
    start: int
    length: int
    region: tuple
    point: int
    backward_phases: list
    trajectory: list


def retime_windows(samples, forward_phases, forward_frequencies, registers, coefficients):
    windows = []
    for start in range(0, len(samples), WINDOW):
        length = min(WINDOW, len(samples) - start)
        forward = forward_phases[start:start + length]
        seed_phase, seed_frequency = backward_seed(forward, forward_frequencies[start:start + length], length - 1)
        region = splice_region(length)
        backward = backward_loop(samples, start, length, seed_phase, seed_frequency, registers, coefficients, region[0])
        point, trajectory = splice(forward, backward, length)
        windows.append(Window(start, length, region, point, backward, trajectory))
    return windows


@dataclass
class SectorResult:
    samples: list
    registers: Registers
    forward_phases: list = field(default_factory=list)
    forward_frequencies: list = field(default_factory=list)
    windows: list = field(default_factory=list)
    trajectory: list = field(default_factory=list)
    points: list = field(default_factory=list)
    values: list = field(default_factory=list)
    upward: int = 0
    downward: int = 0
    beats: list = field(default_factory=list)

    @property
    def slips(self):
        return self.upward + self.downward

    @property
    def sample_count(self):
        return len(self.samples) & 0xFFFF

    @property
    def slip_count(self):
        return self.slips & 0xFFFF


def retime_sector(samples, registers=RESET_REGISTERS, taps=DEFAULT_TAPS):
    if not samples:
        raise ValueError("a sector holds at least one sample")
    if taps % 2 or not 6 <= taps <= 10:
        raise ValueError("TAPS must be even, 6 to 10")
    coefficients = table(taps)
    result = SectorResult(samples=list(samples), registers=registers)

    result.forward_phases, result.forward_frequencies = forward_loop(samples, registers, coefficients)
    result.windows = retime_windows(samples, result.forward_phases, result.forward_frequencies, registers, coefficients)
    for window in result.windows:
        result.trajectory.extend(window.trajectory)

    result.points, result.upward, result.downward = output_points(result.trajectory)
    result.values = [saturate(interpolate(samples, position, phase, coefficients)) for position, phase in result.points]
    result.beats = pack_output(result.values)
    return result
