"""history_banks against the recording and read-set rules.

Each run feeds random log-power frames at the compare timing and snapshots at
chosen frames, and checks every frame's join count, activity, threshold and
median gate, and, once five spectra have joined, every window's 25 values.
"""

import random

import simulate
import south_model
from south_model import Snapshot

FIRST_START = 40
JUDGE_DELAY = simulate.judge_delay()
FRAME = 512


def stimulus(frames, spectra, arrivals):
    cycles = FIRST_START + FRAME * frames + JUDGE_DELAY + 64
    start = [0] * cycles
    power = [0] * cycles
    snapshot = [None] * cycles
    for frame in range(frames):
        begin = FIRST_START + FRAME * frame
        start[begin] = 1
        for bin_index in range(FRAME):
            power[begin + JUDGE_DELAY + bin_index] = spectra[frame][bin_index]
    for cycle, value in arrivals:
        snapshot[cycle] = value
    lines = []
    for cycle in range(cycles):
        value = snapshot[cycle]
        if value is None:
            lines.append(f"{start[cycle]:x} {power[cycle]:04x} 0 0 0000 00 0\n")
        else:
            lines.append(f"{start[cycle]:x} {power[cycle]:04x} 1 {int(value.flag_enable):x} "
                         f"{value.threshold:04x} {value.interval:02x} {int(value.clear):x}\n")
    return "".join(lines)


def expected(frames, spectra, arrivals):
    """Model frames, with each snapshot taken at the boundary that follows its arrival."""
    model = south_model.SouthModel()
    results = []
    ordered = sorted(arrivals, key=lambda item: item[0])
    position = 0
    for frame in range(frames):
        boundary = FIRST_START + FRAME * frame + simulate.boundary_delay()
        while position < len(ordered) and ordered[position][0] < boundary:
            model.arrive(ordered[position][1])
            position += 1
        results.append(model.judge(model.boundary(), spectra[frame]))
    return results


def check(name, frames, spectra, arrivals, binary):
    folder = binary.parent.parent
    stimulus_path = folder / f"{name}.stimulus"
    response_path = folder / f"{name}.response"
    stimulus_path.write_text(stimulus(frames, spectra, arrivals))
    simulate.run(binary, {"input": stimulus_path, "output": response_path})
    rows = [line.split() for line in response_path.read_text().splitlines()]
    model = expected(frames, spectra, arrivals)

    failures = []
    checked_windows = 0
    active_frames = 0
    for frame in range(frames):
        group = rows[FRAME * frame: FRAME * (frame + 1)]
        reference = model[frame]
        head = [int(text, 16) for text in group[0][:5]]
        seen = dict(start=head[0], active=head[1], threshold=head[2], joined=head[3], gate=head[4])
        wanted = dict(start=1, active=int(reference.active), threshold=reference.applied.threshold,
                      joined=reference.joined, gate=int(reference.gate_open))
        if seen != wanted:
            failures.append(f"frame {frame}: saw {seen}, expected {wanted}")
        active_frames += reference.active
        if reference.joined == south_model.HISTORY:
            for bin_index in range(FRAME):
                window = sorted(int(text, 16) for text in group[bin_index][5:])
                if window != south_model.window(reference.read_set, bin_index):
                    failures.append(f"frame {frame} bin {bin_index}: window differs")
                checked_windows += 1
    for line in failures[:8]:
        print(f"history {name}: {line}")
    recorded = [frame for frame in range(frames) if model[frame].recorded]
    print(f"history {name}: {frames} frames, recorded {recorded[:12]}{'...' if len(recorded) > 12 else ''}, "
          f"{active_frames} active, {checked_windows} windows checked, {len(failures)} mismatches")
    return not failures


def arrival(frame, snapshot, phase=100):
    return (FIRST_START + FRAME * frame + phase, snapshot)


def scenarios(generator):
    runs = []
    for interval in (0, 1, 2, 3):
        arrivals = [
            (10, Snapshot(True, 900, interval, False)),
            arrival(12, Snapshot(True, 1500, interval, False)),
            arrival(22, Snapshot(True, 1500, interval, True)),
            arrival(22, Snapshot(True, 1600, interval, False), phase=300),
            arrival(30, Snapshot(False, 1600, interval, False)),
            arrival(33, Snapshot(True, 1600, interval, False)),
        ]
        runs.append((f"interval{interval}", 44, arrivals))
    runs.append(("interval63", 262, [arrival(0, Snapshot(True, 3402, 63, False))]))
    mixed = [
        arrival(0, Snapshot(True, 700, 2, False)),
        arrival(8, Snapshot(True, 700, 5, False)),
        arrival(20, Snapshot(True, 700, 1, False)),
        arrival(25, Snapshot(True, 700, 3, True)),
        arrival(26, Snapshot(True, 700, 3, True)),
        arrival(40, Snapshot(True, 800, 0, True)),
        arrival(41, Snapshot(True, 800, 4, False)),
    ]
    runs.append(("mixed", 64, mixed))
    result = []
    for name, frames, arrivals in runs:
        spectra = [[generator.randrange(0, 32768) for _ in range(FRAME)] for _ in range(frames)]
        result.append((name, frames, spectra, arrivals))
    return result


def main():
    generator = random.Random(7)
    binary = simulate.build("history", "tb_history", ["tb_history.sv"],
                            parameters={"JUDGE_DELAY": JUDGE_DELAY})
    passed = True
    for name, frames, spectra, arrivals in scenarios(generator):
        passed &= check(name, frames, spectra, arrivals, binary)
    return passed


if __name__ == "__main__":
    raise SystemExit(0 if main() else 1)
