"""Bit-exact reference model of Liger-RFI.

Every rounding and saturation of the specification is repeated here, so the
model's flags, flag-state words and output samples equal the RTL's bit for bit.
"""

import functools
import math
from collections import deque
from dataclasses import dataclass, replace

import numpy as np

BINS = 512
HOP = 256
HISTORY_DEPTH = 5
MEDIAN_RANK = 12
COUNT_LIMIT = 0x7FFF
FLAG_BIT = 0x8000

ADDR_CTRL = 0x04
ADDR_THRESHOLD = 0x08
ADDR_RECORD_INTERVAL = 0x0C
ADDR_PROBE = 0x1C
CTRL_FLAG_EN = 0x1
CTRL_HIST_CLEAR = 0x2
BEFORE_STREAM = 0xFFFF


# Rounding and saturation

def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return -magnitude if value < 0 else magnitude


def saturate(values, width):
    limit = 1 << (width - 1)
    return np.clip(values, -limit, limit - 1)


def bit_reverse(index, bits=9):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


BIT_REVERSED = np.array([bit_reverse(i) for i in range(BINS)], dtype=np.int64)


# Tables

@functools.lru_cache(maxsize=None)
def window_table(width):
    top = (1 << width) - 1
    values = [min(top, round_half_away(math.sin(math.pi * (n + 0.5) / BINS) * (1 << width)))
              for n in range(BINS)]
    return np.array(values, dtype=np.int64)


@functools.lru_cache(maxsize=None)
def twiddle_table(length, width):
    scale = 1 << (width - 2)
    cos = [round_half_away(math.cos(2 * math.pi * e / length) * scale) for e in range(length)]
    sin = [round_half_away(-math.sin(2 * math.pi * e / length) * scale) for e in range(length)]
    return np.array(cos, dtype=np.int64), np.array(sin, dtype=np.int64)


@functools.lru_cache(maxsize=None)
def twiddle_exponents(length):
    quarter = length // 4
    factor = (0, 2, 1, 3)
    return np.array([(r % quarter) * factor[r // quarter] for r in range(length)], dtype=np.int64)


LOG_FRACTION = np.array([min(1023, round_half_away(1024 * math.log2(1 + (m + 0.5) / 1024)))
                         for m in range(1024)], dtype=np.int64)


# FFT arithmetic

class ExactArithmetic:
    def __init__(self, width, inverse):
        self.width = width
        self.inverse = inverse

    def array(self, values):
        return np.array(values, dtype=np.int64)

    def scale(self, values):
        if self.inverse:
            return saturate(values, self.width)
        # halve and round half to even, so the nine stages add no bias
        return saturate((values >> 1) + (values & (values >> 1) & 1), self.width)

    def negate(self, values):
        return saturate(-values, self.width)

    def rotate(self, real, imag, length):
        cos, sin = twiddle_table(length, self.width)
        exponents = twiddle_exponents(length)
        c = cos[exponents]
        s = sin[exponents]
        shift = self.width - 2
        bias = 1 << (self.width - 3)
        rotated_real = saturate((real * c - imag * s + bias) >> shift, self.width)
        rotated_imag = saturate((real * s + imag * c + bias) >> shift, self.width)
        return rotated_real, rotated_imag


class FloatArithmetic:
    """Same stages without rounding, for checking the stage structure."""

    def __init__(self, inverse):
        self.inverse = inverse

    def array(self, values):
        return np.array(values, dtype=float)

    def scale(self, values):
        return values if self.inverse else values / 2

    def negate(self, values):
        return -values

    def rotate(self, real, imag, length):
        angle = 2 * np.pi * twiddle_exponents(length) / length
        c = np.cos(angle)
        s = -np.sin(angle)
        return real * c - imag * s, real * s + imag * c


def _butterfly_first(real, imag, length, arith):
    half = length // 2
    real = real.reshape(-1, 2, half)
    imag = imag.reshape(-1, 2, half)
    out_real = np.stack([arith.scale(real[:, 0] + real[:, 1]),
                         arith.scale(real[:, 0] - real[:, 1])], axis=1)
    out_imag = np.stack([arith.scale(imag[:, 0] + imag[:, 1]),
                         arith.scale(imag[:, 0] - imag[:, 1])], axis=1)
    return out_real.reshape(-1), out_imag.reshape(-1)


def _butterfly_second(real, imag, length, arith):
    quarter = length // 4
    real = real.reshape(-1, 2, 2, quarter)
    imag = imag.reshape(-1, 2, 2, quarter)
    a_real = real[:, :, 0]
    a_imag = imag[:, :, 0]
    b_real = real[:, :, 1].copy()
    b_imag = imag[:, :, 1].copy()

    # -j * b in the second half of the block
    rotated_real = b_imag[:, 1].copy()
    rotated_imag = -b_real[:, 1]
    b_real[:, 1] = rotated_real
    b_imag[:, 1] = rotated_imag

    out_real = np.stack([arith.scale(a_real + b_real), arith.scale(a_real - b_real)], axis=2)
    out_imag = np.stack([arith.scale(a_imag + b_imag), arith.scale(a_imag - b_imag)], axis=2)
    return out_real.reshape(-1), out_imag.reshape(-1)


def _twiddle(real, imag, length, arith):
    real = real.reshape(-1, length)
    imag = imag.reshape(-1, length)
    out_real, out_imag = arith.rotate(real, imag, length)
    return out_real.reshape(-1), out_imag.reshape(-1)


def fft512(real, imag, width=16, inverse=False, exact=True):
    """Nine-stage radix-2^2 transform, natural order in, bit-reversed order out."""
    arith = ExactArithmetic(width, inverse) if exact else FloatArithmetic(inverse)
    real = arith.array(real)
    imag = arith.array(imag)
    if inverse:
        imag = arith.negate(imag)

    for pair in range(4):
        length = BINS >> (2 * pair)
        real, imag = _butterfly_first(real, imag, length, arith)
        real, imag = _butterfly_second(real, imag, length, arith)
        real, imag = _twiddle(real, imag, length, arith)
    real, imag = _butterfly_first(real, imag, 2, arith)

    if inverse:
        imag = arith.negate(imag)
    return real, imag


# Spectral steps

def log_power(real, imag):
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    power = real * real + imag * imag
    _, exponent = np.frexp(power.astype(float))
    octave = np.maximum(exponent - 1, 0)
    down = np.maximum(octave - 10, 0)
    up = np.maximum(10 - octave, 0)
    mantissa = np.where(octave >= 10, power >> down, power << up) - 1024
    mantissa = np.clip(mantissa, 0, 1023)
    return np.where(power == 0, 0, 1024 * octave + LOG_FRACTION[mantissa])


# log2(3) in log-power units: the median of the lowest of three noise powers is a third of a single one's
RECORD_OFFSET = 1623


def peak_suppressed(spectrum):
    spectrum = np.asarray(spectrum)
    lowest = np.minimum(np.minimum(np.roll(spectrum, 3), spectrum), np.roll(spectrum, -3))
    return np.minimum(lowest + RECORD_OFFSET, 65535)


def median25(read_set):
    """13th smallest of bins b-2..b+2 over the five spectra, with wrap-around."""
    spectra = np.asarray(read_set)
    values = np.concatenate([np.roll(spectra, -offset, axis=1) for offset in range(-2, 3)])
    return np.sort(values, axis=0)[MEDIAN_RANK]


def judge(spectrum, background, threshold, active):
    if not active:
        return np.zeros(BINS, dtype=bool)
    return np.asarray(spectrum, dtype=np.int64) > np.asarray(background, dtype=np.int64) + threshold


def update_state(words, flags, active):
    words = np.asarray(words, dtype=np.int64)
    counts = np.minimum(COUNT_LIMIT, (words & COUNT_LIMIT) + flags)
    flag_bits = np.where(flags & active, FLAG_BIT, 0)
    return counts | flag_bits


# Configuration

@dataclass
class Settings:
    flag_enable: bool = False
    threshold: int = 0x0D4A
    record_interval: int = 8


@dataclass(frozen=True)
class Write:
    """A register write performed once FRAME_STATS shows frame `frame` (None before the stream)."""
    frame: int | None
    address: int
    data: int


@dataclass
class Schedule:
    taken: list
    applied: list
    clears: set
    probes: list


def configuration_schedule(writes, frames, initial=None):
    """Settings taken and applied in every frame, and the frames whose start clears the history.

    A write seen at frame k is taken at k+2 and applies from k+3. Writes before
    the stream are taken at frame 0. `initial` is a configuration already
    applied in frame 0, as it is kept across a schedule restart.
    """
    registers = replace(initial) if initial else Settings()
    ordered = sorted(writes, key=lambda write: -2 if write.frame is None else write.frame)
    taken = []
    clears = set()
    probes = []
    position = 0
    for frame in range(frames):
        while position < len(ordered):
            write = ordered[position]
            seen = -2 if write.frame is None else write.frame
            if seen > frame - 2:
                break
            position += 1
            if write.address == ADDR_CTRL:
                registers.flag_enable = bool(write.data & CTRL_FLAG_EN)
                if write.data & CTRL_HIST_CLEAR:
                    clears.add(frame + 1)
            elif write.address == ADDR_THRESHOLD:
                registers.threshold = write.data & 0xFFFF
            elif write.address == ADDR_RECORD_INTERVAL:
                registers.record_interval = write.data & 0x3F
        taken.append(replace(registers))

    for write in ordered:
        if write.address == ADDR_PROBE:
            if write.frame is None:
                probes.append((write.data & 0x1FF, 0, 0))
            else:
                probes.append((write.data & 0x1FF, write.frame + 1, write.frame + 2))

    applied = [initial] + taken[:-1]
    return Schedule(taken, applied, clears, probes)


# Stream

@dataclass
class StreamSchedule:
    start_cycle: int
    samples: np.ndarray
    missing_slots: list
    misplaced_cycles: list


def split_schedules(valid, data_i, data_q):
    """Slots of each frame schedule in a cycle-by-cycle input, with the cadence rules."""
    schedules = []
    current = None
    misplaced = 0
    for cycle, is_valid in enumerate(valid):
        if not is_valid:
            continue
        if current is None or misplaced >= 4:
            current = {"start": cycle, "slots": {}, "misplaced": []}
            schedules.append(current)
            misplaced = 0
        offset = cycle - current["start"]
        if offset % 2:
            misplaced += 1
            current["misplaced"].append(cycle)
            continue
        misplaced = 0
        current["slots"][offset // 2] = (int(data_i[cycle]), int(data_q[cycle]))

    result = []
    for position, schedule in enumerate(schedules):
        if position + 1 < len(schedules):
            end_cycle = schedules[position + 1]["start"]
        else:
            end_cycle = len(valid)
        count = (end_cycle - schedule["start"] + 1) // 2
        samples = np.zeros((count, 2), dtype=np.int64)
        missing = []
        for slot in range(count):
            if slot in schedule["slots"]:
                samples[slot] = schedule["slots"][slot]
            else:
                missing.append(slot)
        result.append(StreamSchedule(schedule["start"], samples, missing, schedule["misplaced"]))
    return result


# Whole datapath

@dataclass
class FrameStats:
    flag_count: int
    join_count: int
    active: bool
    recorded: bool
    gate_open: bool


@dataclass
class Result:
    width: int
    stats: list
    flags: np.ndarray
    words: np.ndarray
    spectra: np.ndarray
    backgrounds: np.ndarray
    output: np.ndarray
    probes: list
    schedule: Schedule


def run(samples, writes=(), width=16, initial=None):
    """Model one frame schedule.

    `samples` holds (I, Q) for slots 0..T-1. Frames 0..T//256-1 are judged, and
    output slots 0..256*(T//256-1)-1 are produced, which are all that the
    samples determine.
    """
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    frames = len(samples) // HOP
    padded = np.concatenate([np.zeros((HOP, 2), dtype=np.int64), samples])
    window = window_table(width)
    schedule = configuration_schedule(writes, frames, initial)

    read_set = deque([np.zeros(BINS, dtype=np.int64)] * HISTORY_DEPTH, maxlen=HISTORY_DEPTH)
    pending = {}
    join_count = 0
    counter = 0
    words = np.zeros(BINS, dtype=np.int64)

    stats = []
    all_flags = np.zeros((frames, BINS), dtype=bool)
    all_words = np.zeros((frames, BINS), dtype=np.int64)
    spectra = np.zeros((frames, BINS), dtype=np.int64)
    backgrounds = np.zeros((frames, BINS), dtype=np.int64)
    synthesis = np.zeros((frames, BINS, 2), dtype=np.int64)

    for frame in range(frames):
        taken = schedule.taken[frame]
        applied = schedule.applied[frame]

        # History clear, then the join of a spectrum recorded two frames ago
        if frame in schedule.clears:
            pending.clear()
            join_count = 0
            counter = 0
        if frame in pending:
            read_set.append(pending.pop(frame))
            join_count = min(HISTORY_DEPTH, join_count + 1)

        enabled = bool(applied and applied.flag_enable)
        active = enabled and join_count == HISTORY_DEPTH
        previous = schedule.applied[frame - 1] if frame > 0 else None
        gate_open = taken.flag_enable or enabled or bool(previous and previous.flag_enable)

        # Analysis window and forward transform
        block = padded[HOP * frame: HOP * frame + BINS]
        windowed = (block * window[:, None] + (1 << 15)) >> 16
        real, imag = fft512(windowed[:, 0], windowed[:, 1], width)
        real = real[BIT_REVERSED]
        imag = imag[BIT_REVERSED]

        # Background and flags
        spectrum = log_power(real, imag)
        background = median25(list(read_set))
        threshold = applied.threshold if applied else 0
        flags = judge(spectrum, background, threshold, active)

        # Recording counter
        recorded = counter == 0
        if recorded:
            pending[frame + 2] = peak_suppressed(spectrum)
            # The reload spaces the frames after this one, so it takes the
            # interval that applies from the next frame (the one taken now).
            # This is also the only reading that defines frame 0.
            counter = max(2, taken.record_interval) - 1
        else:
            counter -= 1

        words = update_state(words, flags, active)

        # Zeroing, inverse transform and synthesis window
        real = np.where(flags, 0, real)
        imag = np.where(flags, 0, imag)
        real, imag = fft512(real, imag, width, inverse=True)
        rebuilt = np.stack([real[BIT_REVERSED], imag[BIT_REVERSED]], axis=1)
        synthesis[frame] = (rebuilt * window[:, None] + (1 << (width - 1))) >> width

        stats.append(FrameStats(int(flags.sum()), join_count, active, recorded, gate_open))
        all_flags[frame] = flags
        all_words[frame] = words
        spectra[frame] = spectrum
        backgrounds[frame] = background

    # Overlap-add
    if frames >= 2:
        summed = synthesis[:-1, HOP:] + synthesis[1:, :HOP]
        output = saturate(summed, width).reshape(-1, 2) << (16 - width)
    else:
        output = np.zeros((0, 2), dtype=np.int64)

    probes = []
    for bin_index, first, second in schedule.probes:
        if second >= frames:
            raise ValueError(f"probe of bin {bin_index} needs frame {second}, beyond the stimulus")
        probes.append((bin_index, int(all_words[first, bin_index]), int(all_words[second, bin_index])))

    return Result(width, stats, all_flags, all_words, spectra, backgrounds, output, probes, schedule)
