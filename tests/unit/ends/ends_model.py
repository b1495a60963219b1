"""Reference model of the stream ends: input schedule, analysis window and overlap-add."""

import math

FRAME_LENGTH = 512
HALF = FRAME_LENGTH // 2

# cycles from the frame read start (c0 + 512m + 3) to frame_start
FRAMER_PIPELINE = 4

# cycles from in_start of frame m+1 to the output slot of y[256m]
OVERLAP_DELAY = 459


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def window(width):
    top = (1 << width) - 1
    return [min(top, round_half_away(math.sin(math.pi * (n + 0.5) / FRAME_LENGTH) * (1 << width)))
            for n in range(FRAME_LENGTH)]


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def analysis(sample, weight):
    """a[n] = (x * w + 2^15) >> 16, for one of I and Q."""
    return (sample * weight + (1 << 15)) >> 16


def synthesis(sample, weight, width):
    """g[n] = (u * w + 2^(W-1)) >> W."""
    return (sample * weight + (1 << (width - 1))) >> width


# input framer

def framer_expected(stimulus, width):
    """Expected outputs of the framer in every cycle.

    stimulus is a list of (rst_n, valid, i, q) per cycle, with the port values
    of that cycle. Returns per-cycle expectations and a summary.
    """
    cycles = len(stimulus)
    weights = window(width)
    expected_cadence = [0] * cycles
    expected_restart = [0] * cycles
    expected_start = [0] * cycles
    expected_data = [None] * cycles
    expected_write = [None] * cycles
    expected_read = [None] * cycles
    epochs = []

    def reset_at(cycle):
        return stimulus[cycle][0] == 0

    def ignored(cycle):
        # the valid flop and the schedule are held in reset
        return reset_at(cycle) or (cycle + 1 < cycles and reset_at(cycle + 1))

    def pulse(array, cycle):
        if cycle < cycles and not reset_at(cycle):
            array[cycle] = 1

    epoch = None
    misplaced = 0
    counts = {"missing": 0, "misplaced": 0, "restart": 0}
    for cycle in range(cycles):
        _, valid, data_i, data_q = stimulus[cycle]
        if ignored(cycle):
            if epoch is not None:
                epoch["end"] = cycle if reset_at(cycle) else cycle + 1
                epochs.append(epoch)
                epoch = None
            misplaced = 0
            continue
        if epoch is None:
            if valid:
                epoch = {"c0": cycle, "slots": {0: (data_i, data_q)}, "end": cycles}
            continue
        offset = cycle - epoch["c0"]
        if offset % 2 == 0:
            slot = offset // 2
            if valid:
                epoch["slots"][slot] = (data_i, data_q)
                misplaced = 0
            else:
                epoch["slots"][slot] = (0, 0)
                pulse(expected_cadence, cycle + 2)
                counts["missing"] += 1
        elif valid:
            pulse(expected_cadence, cycle + 2)
            counts["misplaced"] += 1
            misplaced += 1
            if misplaced == 4:
                pulse(expected_restart, cycle + 2)
                counts["restart"] += 1
                # the framer's own pipeline is cleared at the end of cycle + 1
                epoch["end"] = cycle + 2
                epochs.append(epoch)
                epoch = None
                misplaced = 0
    if epoch is not None:
        epochs.append(epoch)

    frames_compared = 0
    for epoch in epochs:
        # slot t is written in the cycle after its input cycle
        for slot, (data_i, data_q) in epoch["slots"].items():
            cycle = epoch["c0"] + 2 * slot + 1
            if cycle < epoch["end"]:
                expected_write[cycle] = (slot % FRAME_LENGTH, (data_i << 16) | data_q)
        # frame m reads slot 256(m-1) + n at c0 + 512m + 3 + n, back to back
        for cycle in range(epoch["c0"] + 3, min(epoch["end"], cycles)):
            frame, position = divmod(cycle - epoch["c0"] - 3, FRAME_LENGTH)
            expected_read[cycle] = (HALF * (frame - 1) + position) % FRAME_LENGTH
        frame = 0
        while True:
            first = epoch["c0"] + 512 * frame + 3 + FRAMER_PIPELINE
            if first >= epoch["end"] or first >= cycles:
                break
            expected_start[first] = 1
            if first + FRAME_LENGTH <= min(epoch["end"], cycles):
                for n in range(FRAME_LENGTH):
                    slot = HALF * (frame - 1) + n
                    data_i, data_q = epoch["slots"].get(slot, (0, 0)) if slot >= 0 else (0, 0)
                    expected_data[first + n] = (analysis(signed(data_i, 16), weights[n]),
                                                analysis(signed(data_q, 16), weights[n]))
                frames_compared += 1
            frame += 1
    summary = dict(counts, epochs=len(epochs), frames=frames_compared)
    expected = {"cadence": expected_cadence, "restart": expected_restart, "start": expected_start,
                "data": expected_data, "write": expected_write, "read": expected_read}
    return expected, summary


# overlap-add

def overlap_expected(stimulus, width):
    """Expected out_valid, out_i and out_q in every cycle.

    stimulus is a list of (rst_n, clear, start, re, im) per cycle.
    """
    cycles = len(stimulus)
    weights = window(width)
    expected_valid = [0] * cycles
    expected_value = [(0, 0)] * cycles
    events = {}

    # split the run into epochs that end at a reset or a clear
    epochs = []
    current = None
    for cycle in range(cycles):
        rst_n, clear, start, value_re, value_im = stimulus[cycle]
        if not rst_n or clear:
            if current is not None:
                current["end"] = cycle if not rst_n else cycle + 1
                epochs.append(current)
            current = None
            if not rst_n:
                events[cycle] = "reset"
            else:
                events[cycle + 1] = "reset"
            continue
        if start:
            if current is None:
                current = {"starts": [], "end": cycles}
            current["starts"].append(cycle)
    if current is not None:
        epochs.append(current)

    outputs = 0
    saturated = 0
    for epoch in epochs:
        windowed = []
        for start in epoch["starts"]:
            frame = [None] * FRAME_LENGTH
            for element in range(min(FRAME_LENGTH, epoch["end"] - start, cycles - start)):
                _, _, _, value_re, value_im = stimulus[start + element]
                time = bitrev(element, 9)
                frame[time] = (synthesis(signed(value_re, width), weights[time], width),
                               synthesis(signed(value_im, width), weights[time], width))
            windowed.append((start, frame))
        for index in range(1, len(windowed)):
            start, frame = windowed[index]
            _, previous = windowed[index - 1]
            for n in range(HALF):
                slot = start + OVERLAP_DELAY + 2 * n
                if slot >= epoch["end"] or slot >= cycles:
                    break
                if previous[n + HALF] is None or frame[n] is None:
                    raise ValueError(f"output slot {slot} comes before its input")
                scale = 1 << (16 - width)
                sums = [previous[n + HALF][part] + frame[n][part] for part in range(2)]
                saturated += sum(total != saturate(total, width) for total in sums)
                value = tuple((saturate(total, width) * scale) & 0xFFFF for total in sums)
                expected_valid[slot] = 1
                events[slot] = value
                outputs += 1

    held = (0, 0)
    for cycle in range(cycles):
        event = events.get(cycle)
        if event == "reset" or not stimulus[cycle][0]:
            held = (0, 0)
        elif event is not None:
            held = event
        expected_value[cycle] = held
    return expected_valid, expected_value, {"epochs": len(epochs), "outputs": outputs, "saturated": saturated}
