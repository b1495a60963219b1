"""The whole south band, from bit-reversed spectra to zeroed bins and frame statistics.

The testbench takes the south band region of the top level as it stands, with
the behavioral median. Three segments follow each other: a run from reset with
configuration changes, history clears and probes, a schedule restart that keeps
the configuration and an armed probe, and a second reset. Every cleaned bin, every
statistics message and the median gate of every frame are compared with the model.
"""

import random

import simulate
import south_model
from south_model import BINS, Snapshot, bit_reverse

WIDTH = 16
MASK = (1 << WIDTH) - 1
JUDGE_DELAY = simulate.judge_delay()
BOUNDARY_DELAY = simulate.boundary_delay()
WRITE_BACK_DELAY = JUDGE_DELAY + 1
GATE_SAMPLE = BOUNDARY_DELAY + 9
FRAME = BINS


def extract_region(folder):
    text = (simulate.ROOT / "rtl" / "liger_rfi.sv").read_text()
    begin = text.index("// SOUTH BAND BEGIN")
    end = text.index("// SOUTH BAND END")
    (folder / "south_region.svh").write_text(text[begin:end] + "\n")


def clip(value):
    return max(-(1 << (WIDTH - 1)), min((1 << (WIDTH - 1)) - 1, int(round(value))))


def spectrum(frame, generator):
    """Noise with steady carriers at the spectrum edges, one on odd frames and a burst."""
    bins = []
    for bin_index in range(BINS):
        real = generator.gauss(0, 1500)
        imag = generator.gauss(0, 1500)
        if bin_index in (0, 1, 510, 511, 77):
            real += 18000
        if bin_index == 255 and frame % 2:
            imag -= 25000
        if 300 <= bin_index < 340 and frame % 9 == 4:
            real += 9000
        bins.append((clip(real), clip(imag)))
    return bins


class Segment:
    """Frames from one start of the datapath to the next reset or restart."""

    def __init__(self, first_start, frames, end, ending):
        self.first_start = first_start
        self.frames = frames
        self.end = end
        self.ending = ending
        self.spectra = []
        self.arrivals = []

    def start(self, frame):
        return self.first_start + FRAME * frame

    def arrive(self, frame, snapshot, phase=100):
        self.arrivals.append((self.start(frame) + phase, snapshot))


def plan(generator):
    first = Segment(60, 42, 0, "restart")
    first.end = first.start(40) + 250
    first.arrivals.append((10, Snapshot(True, 2500, 2, False)))
    first.arrive(14, Snapshot(True, 3402, 2, False))
    first.arrive(16, Snapshot(True, 3402, 2, False, True, 255))
    first.arrive(18, Snapshot(True, 3402, 2, False, True, 0))
    first.arrive(20, Snapshot(False, 3402, 2, False))
    first.arrive(23, Snapshot(True, 3402, 2, False))
    first.arrive(26, Snapshot(True, 3402, 2, True))
    first.arrive(30, Snapshot(True, 3402, 2, False, True, 511))
    first.arrive(33, Snapshot(True, 3000, 3, False))
    first.arrive(40, Snapshot(True, 3000, 3, False, True, 400))

    second = Segment(first.end + 700, 22, 0, "reset")
    second.end = second.start(20) + 300
    second.arrive(3, Snapshot(True, 3000, 3, False, True, 130))
    second.arrive(12, Snapshot(True, 2000, 3, False))

    third = Segment(second.end + 400, 16, 0, "end")
    third.arrive(2, Snapshot(True, 3000, 0, False, True, 5))
    third.end = third.start(14) + 200

    segments = [first, second, third]
    for segment in segments:
        segment.spectra = [spectrum(frame, generator) for frame in range(segment.frames)]
    return segments


def stimulus(segments):
    cycles = segments[-1].end + 8
    rows = [[0] * 12 for _ in range(cycles)]
    for index, segment in enumerate(segments):
        for frame in range(segment.frames):
            for position in range(FRAME):
                cycle = segment.start(frame) + position
                if cycle >= segment.end:
                    break
                real, imag = segment.spectra[frame][bit_reverse(position)]
                row = rows[cycle]
                row[2] = int(position == 0)
                row[3] = real & MASK
                row[4] = imag & MASK
        for cycle, value in segment.arrivals:
            rows[cycle][5:12] = [1, int(value.flag_enable), value.threshold, value.interval,
                                 int(value.clear), int(value.probe_valid), value.probe_bin]
        if segment.ending == "restart":
            rows[segment.end][1] = 1
        elif segment.ending == "reset":
            for cycle in range(segment.end, segment.end + 6):
                rows[cycle][0] = 1
    for cycle in range(4):
        rows[cycle][0] = 1
    widths = (1, 1, 1, 4, 4, 1, 1, 4, 2, 1, 1, 3)
    return "".join(" ".join(f"{value:0{width}x}" for value, width in zip(row, widths)) + "\n"
                   for row in rows)


def expected(segments):
    """Model each segment; a restart keeps the model's configuration, a reset does not."""
    model = south_model.SouthModel()
    results = []
    for segment in segments:
        frames = []
        ordered = sorted(segment.arrivals, key=lambda item: item[0])
        for frame in range(segment.frames):
            boundary = segment.start(frame) + BOUNDARY_DELAY
            if boundary >= segment.end:
                break
            # snapshots that arrive before the boundary and before this frame is judged
            while ordered and ordered[0][0] < boundary and ordered[0][0] < segment.start(frame) + WRITE_BACK_DELAY:
                model.arrive(ordered.pop(0)[1])
            state = model.boundary()
            begin = segment.start(frame) + WRITE_BACK_DELAY
            judged = max(0, min(FRAME, segment.end - begin))
            arrivals = []
            while ordered and ordered[0][0] < begin + FRAME:
                cycle, value = ordered.pop(0)
                position = cycle + 1 - begin
                if position > 480:
                    raise ValueError(f"snapshot at cycle {cycle} arrives too near a boundary")
                arrivals.append((position, value))
            power = [south_model.log_power(real, imag) for real, imag in segment.spectra[frame]]
            frames.append((model.judge(state, power, arrivals, judged), judged == FRAME))
        results.append(frames)
        if segment.ending == "restart":
            model.restart()
        else:
            model = south_model.SouthModel()
    return results


def compare(segments, results, rows):
    failures = []
    summary = dict(frames=0, flags=0, active=0, probes=0, latency=set())
    start = 0
    for segment, frames in zip(segments, results):
        window = rows[start:segment.end]
        offset = start
        start = segment.end
        groups = [index for index, row in enumerate(window) if row[0] == 1]
        messages = [row for row in window if row[4] == 1]
        complete = [frame for frame, whole in frames if whole]
        summary["latency"].update(offset + group - segment.start(number) for number, group in enumerate(groups))
        for number, frame in enumerate(complete):
            if number >= len(groups) or groups[number] + FRAME > len(window):
                failures.append(f"frame {number} of the segment left no complete output")
                continue
            spectrum_bins = segment.spectra[number]
            for bin_index in range(FRAME):
                row = window[groups[number] + bin_index]
                real, imag = (0, 0) if frame.flags[bin_index] else spectrum_bins[bin_index]
                if (row[1], row[2]) != (real & MASK, imag & MASK):
                    failures.append(f"frame {number} bin {bin_index}: saw {row[1]:04x} {row[2]:04x}")
            gate = window[segment.start(number) + GATE_SAMPLE - offset][3]
            if gate != int(frame.gate_open):
                failures.append(f"frame {number}: median gate {gate}, expected {int(frame.gate_open)}")
            if number >= len(messages):
                failures.append(f"frame {number}: no statistics message")
                continue
            message = messages[number]
            probe = frame.probe
            seen = dict(valid=message[5], number=message[6], count=message[7], joined=message[8],
                        active=message[9], probe=message[10])
            wanted = dict(valid=1, number=number, count=frame.flag_count, joined=frame.joined,
                          active=int(frame.active), probe=int(probe is not None))
            if probe is not None:
                seen["result"] = (message[11], message[12])
                wanted["result"] = probe
                summary["probes"] += 1
            if seen != wanted:
                failures.append(f"frame {number}: statistics {seen}, expected {wanted}")
            summary["frames"] += 1
            summary["flags"] += frame.flag_count
            summary["active"] += frame.active
        if len(messages) != len(complete):
            failures.append(f"{len(messages)} statistics messages for {len(complete)} frames")
    if summary["latency"] != {JUDGE_DELAY + 1}:
        failures.append(f"latency from spectrum_start to cleaned_start {sorted(summary['latency'])}")
    return failures, summary


def main():
    generator = random.Random(11)
    folder = simulate.BUILD / "band"
    folder.mkdir(parents=True, exist_ok=True)
    extract_region(folder)
    binary = simulate.build("band", "tb_band", ["median25_model.sv", "tb_band.sv"], include=[folder])
    segments = plan(generator)
    stimulus_path = folder / "stimulus.txt"
    response_path = folder / "response.txt"
    stimulus_path.write_text(stimulus(segments))
    simulate.run(binary, {"input": stimulus_path, "output": response_path})
    rows = [[int(text, 16) for text in line.split()] for line in response_path.read_text().splitlines()[1:]]
    results = expected(segments)
    failures, summary = compare(segments, results, rows)
    for line in failures[:10]:
        print(f"band: {line}")
    print(f"band: {summary['frames']} frames compared, {summary['active']} active, {summary['flags']} flags, "
          f"{summary['probes']} probe results, latency {sorted(summary['latency'])} cycles, "
          f"{len(failures)} mismatches")
    return not failures


if __name__ == "__main__":
    raise SystemExit(0 if main() else 1)
