"""Rules of the south band, written from the specification for the unit tests.

The judged frames are modelled one at a time: the snapshot taken at the frame's
start, the history clear, the join of a spectrum recorded two frames before,
the recording counter, the flags against the median of the read set, the flag
state and the frame's statistics.
"""

import math
from dataclasses import dataclass, field, replace

BINS = 512
FRACTION = 1024
HISTORY = 5
COUNT_LIMIT = 0x7FFF


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return -magnitude if value < 0 else magnitude


def bit_reverse(index, bits=9):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def log_power(real, imag):
    power = real * real + imag * imag
    if power == 0:
        return 0
    exponent = power.bit_length() - 1
    mantissa = (power * FRACTION >> exponent) - FRACTION
    fraction = min(FRACTION - 1, round_half_away(FRACTION * math.log2(1 + (mantissa + 0.5) / FRACTION)))
    return FRACTION * exponent + fraction


def peak_suppressed(spectrum):
    return [min(65535, min(spectrum[(b - 3) % BINS], spectrum[b], spectrum[(b + 3) % BINS]) + 1623) for b in range(BINS)]


def window(read_set, bin_index):
    """The 25 values of the median window of one bin, sorted."""
    return sorted(spectrum[(bin_index + offset) % BINS] for spectrum in read_set for offset in range(-2, 3))


def to_signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


@dataclass
class Settings:
    flag_enable: bool = False
    threshold: int = 0x0D4A
    interval: int = 8
    clear: bool = False


@dataclass
class Snapshot:
    flag_enable: bool
    threshold: int
    interval: int
    clear: bool
    probe_valid: bool = False
    probe_bin: int = 0


@dataclass
class Frame:
    taken: Settings
    applied: Settings
    recorded: bool
    joined: int
    active: bool
    gate_open: bool
    spectrum: list = field(default_factory=list)
    read_set: list = field(default_factory=list)
    flags: list = field(default_factory=list)
    words: list = field(default_factory=list)
    flag_count: int = 0
    probe: tuple | None = None


class SouthModel:
    """Frame-level state of the clk side, kept across a datapath restart where the specification says so."""

    def __init__(self):
        self.snapshot = None
        self.clear_pending = False
        self.taken = Settings()
        self.applied = Settings()
        self.probe_armed = False
        self.probe_bin = 0
        self.probe_result = None
        self.restart()

    def restart(self):
        self.first = True
        self.counter = 0
        self.joined = 0
        self.pending = {}
        self.read_set = []
        self.words = [0] * BINS
        self.frame = 0

    def arrive(self, snapshot):
        """A snapshot arrives from the hclk side."""
        self.snapshot = snapshot
        self.clear_pending |= snapshot.clear
        self.probe_armed = snapshot.probe_valid
        self.probe_bin = snapshot.probe_bin

    def boundary(self):
        """Take the newest snapshot and apply the one taken before: the start of a judged frame."""
        if self.snapshot is None:
            taken = Settings()
        else:
            taken = Settings(self.snapshot.flag_enable, self.snapshot.threshold, self.snapshot.interval,
                             self.clear_pending)
        self.clear_pending = False
        previous = self.applied
        if not self.first:
            self.applied = self.taken
        history_clear = self.applied.clear and not self.first
        self.taken = taken
        self.first = False

        frame = self.frame
        if history_clear:
            self.pending.clear()
            self.joined = 0
            self.counter = 0
        if frame in self.pending:
            self.read_set = (self.read_set + [self.pending.pop(frame)])[-HISTORY:]
            self.joined = min(HISTORY, self.joined + 1)
        recorded = self.counter == 0
        self.counter = max(2, taken.interval) - 1 if recorded else self.counter - 1
        active = self.applied.flag_enable and self.joined == HISTORY
        gate_open = taken.flag_enable or self.applied.flag_enable or previous.flag_enable
        return Frame(replace(taken), replace(self.applied), recorded, self.joined, active, gate_open,
                     read_set=list(self.read_set))

    def judge(self, frame, spectrum, arrivals=(), bins=BINS):
        """Judge one frame of log power in bin order.

        `arrivals` holds (bin, snapshot) for snapshots that arrive while the frame
        is judged, before that bin is written back. Only the first `bins` bins are
        judged when a restart cuts the frame.
        """
        frame.spectrum = list(spectrum)
        if frame.recorded:
            self.pending[self.frame + 2] = peak_suppressed(spectrum)
        waiting = sorted(arrivals, key=lambda item: item[0])
        flags = []
        for bin_index in range(bins):
            while waiting and waiting[0][0] <= bin_index:
                self.arrive(waiting.pop(0)[1])
            flag = False
            if frame.active:
                background = window(frame.read_set, bin_index)[12]
                flag = spectrum[bin_index] > background + frame.applied.threshold
            count = self.words[bin_index] & COUNT_LIMIT
            if flag:
                count = min(COUNT_LIMIT, count + 1)
            self.words[bin_index] = (0x8000 if flag else 0) | count
            flags.append(flag)
            if self.probe_armed and bin_index == self.probe_bin:
                self.probe_armed = False
                self.probe_result = (bin_index, self.words[bin_index])
        for _, snapshot in waiting:
            self.arrive(snapshot)
        frame.flags = flags
        frame.words = list(self.words)
        frame.flag_count = sum(flags)
        # A frame cut by a restart sends no statistics, so its probe result waits for the next.
        if bins == BINS:
            frame.probe = self.probe_result
            self.probe_result = None
        self.frame += 1
        return frame
