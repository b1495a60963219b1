#!/usr/bin/env python3
"""Unit tests of input_framer and overlap_add against the reference model."""

import argparse
import bisect
import collections
import os
import pathlib
import random
import subprocess
import sys

import ends_model as model

ROOT = pathlib.Path(__file__).resolve().parents[3]
SRAM = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

COMMON_SOURCES = [
    ROOT / "rtl/liger_rfi_pkg.sv",
    ROOT / "rtl/window_rom.sv",
    ROOT / "rtl/clock_gate.sv",
    ROOT / "tb/models/sg13g2_slgcp_1.v",
    ROOT / "rtl/sram_2p_512x32.sv",
    SRAM / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    SRAM / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

UNIT_SOURCES = {
    "input_framer": [ROOT / "rtl/input_framer.sv", ROOT / "tests/unit/ends/tb_input_framer.sv"],
    "overlap_add": [ROOT / "rtl/overlap_add.sv", ROOT / "tests/unit/ends/tb_overlap_add.sv"],
}


def build(unit, width, folder):
    target = folder / f"{unit}_w{width}"
    binary = target / f"Vtb_{unit}"
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "+define+FUNCTIONAL", f"-GW={width}", "--top-module", f"tb_{unit}",
               "--Mdir", str(target), "-o", binary.name, "--build-jobs", "1", "-j", "1"]
    command += [str(path) for path in COMMON_SOURCES + UNIT_SOURCES[unit]]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        sys.exit(result.stdout + result.stderr)
    return binary


def simulate(binary, name, lines, folder):
    stimulus = folder / f"{name}.stim"
    trace = folder / f"{name}.trace"
    stimulus.write_text("".join(lines))
    subprocess.run([str(binary), f"+stimulus={stimulus}", f"+trace={trace}"], check=True,
                   stdout=subprocess.DEVNULL)
    return [line.split() for line in trace.read_text().splitlines()]


def random_sample(generator, width):
    pick = generator.random()
    if pick < 0.03:
        return (1 << (width - 1))
    if pick < 0.06:
        return (1 << (width - 1)) - 1
    if pick < 0.08:
        return 0
    return generator.getrandbits(width)


# input framer cases

class FramerStimulus:
    def __init__(self, generator):
        self.generator = generator
        self.cycles = []

    def idle(self, count, rst_n=1):
        for _ in range(count):
            self.cycles.append([rst_n, 0, 0, 0])

    def stream(self, count, skip=0.0):
        """count valids on every other cycle; skip is the share left out."""
        for _ in range(count):
            if self.generator.random() < skip:
                self.cycles.append([1, 0, 0, 0])
            else:
                self.cycles.append([1, 1, random_sample(self.generator, 16), random_sample(self.generator, 16)])
            self.cycles.append([1, 0, 0, 0])

    def sprinkle(self, begin, share):
        """Misplaced valids on the off cycles after begin, never four in a row."""
        run = 0
        for cycle in range(begin, len(self.cycles)):
            entry = self.cycles[cycle]
            if entry[1] and (cycle - begin) % 2 == 0:
                run = 0
            if (cycle - begin) % 2 == 1 and run < 3 and self.generator.random() < share:
                entry[1:] = [1, random_sample(self.generator, 16), random_sample(self.generator, 16)]
                run += 1

    def reset(self, count):
        self.idle(count, rst_n=0)

    def lines(self):
        return [f"{rst_n:x} {valid:x} {data_i:04x} {data_q:04x}\n" for rst_n, valid, data_i, data_q in self.cycles]


def framer_cases(generator):
    cases = {}

    clean = FramerStimulus(generator)
    clean.reset(6)
    clean.idle(generator.randint(1, 30))
    clean.stream(256 * 6)
    cases["framer_clean"] = clean

    cadence = FramerStimulus(generator)
    cadence.reset(6)
    cadence.idle(generator.randint(1, 30))
    begin = len(cadence.cycles)
    cadence.stream(256 * 6, skip=0.03)
    cadence.cycles[begin][1] = 1
    cadence.sprinkle(begin, 0.04)
    cases["framer_cadence"] = cadence

    restart = FramerStimulus(generator)
    restart.reset(6)
    restart.idle(generator.randint(1, 30))
    restart.stream(256 * 2 + 77)
    # a phase slip: four misplaced valids, then the fifth starts a new schedule
    restart.idle(1)
    restart.stream(256 * 4 + 31)
    # a glitch: four misplaced valids with empty slots between, then a pause
    restart.idle(1)
    for gap in (0, 2, 4, 2):
        restart.idle(gap)
        restart.cycles.append([1, 1, random_sample(generator, 16), random_sample(generator, 16)])
        restart.idle(1)
    restart.idle(300 + generator.randint(0, 40))
    restart.stream(256 * 3 + 5)
    # rst_n in mid-traffic, with the stream running on
    mark = len(restart.cycles)
    restart.stream(256 * 4)
    for cycle in range(mark + 100, mark + 125):
        restart.cycles[cycle][0] = 0
    cases["framer_restart"] = restart
    return cases


def check_framer(trace, stimulus, width):
    expected, summary = model.framer_expected([tuple(entry) for entry in stimulus.cycles], width)
    errors = []
    compared = 0
    for cycle, fields in enumerate(trace):
        clear, cadence, restart, start = (int(value) for value in fields[:4])
        frame = (model.signed(int(fields[4], 16), width), model.signed(int(fields[5], 16), width))
        write_en, write_addr, write_data = int(fields[6]), int(fields[7], 16), int(fields[8], 16)
        read_en, read_addr = int(fields[9]), int(fields[10], 16)
        if cadence != expected["cadence"][cycle]:
            errors.append(f"cycle {cycle}: cadence_error {cadence}, expected {expected['cadence'][cycle]}")
        if restart != expected["restart"][cycle] or clear != expected["restart"][cycle]:
            errors.append(f"cycle {cycle}: schedule_restart {restart} clear {clear}, "
                          f"expected {expected['restart'][cycle]}")
        if start != expected["start"][cycle]:
            errors.append(f"cycle {cycle}: frame_start {start}, expected {expected['start'][cycle]}")
        if expected["data"][cycle] is not None:
            compared += 1
            if frame != expected["data"][cycle]:
                errors.append(f"cycle {cycle}: frame {frame}, expected {expected['data'][cycle]}")
        write = (write_addr, write_data) if write_en else None
        if write != expected["write"][cycle]:
            errors.append(f"cycle {cycle}: frame buffer write {write}, expected {expected['write'][cycle]}")
        read = read_addr if read_en else None
        if read != expected["read"][cycle]:
            errors.append(f"cycle {cycle}: frame buffer read {read}, expected {expected['read'][cycle]}")
        if write_en and read_en and write_addr == read_addr:
            errors.append(f"cycle {cycle}: frame buffer read and write of address {write_addr}")
    summary["samples"] = compared
    return errors, summary


# overlap-add cases

class OverlapStimulus:
    def __init__(self, generator, width):
        self.generator = generator
        self.width = width
        self.cycles = []

    def idle(self, count, rst_n=1):
        for _ in range(count):
            self.cycles.append([rst_n, 0, 0, 0, 0])

    def frames(self, count, quiet=0.3):
        for _ in range(count):
            # some frames stay small, so that most sums do not saturate
            bits = self.width if self.generator.random() > quiet else self.width - 3
            for element in range(model.FRAME_LENGTH):
                value_re = self.sample(bits)
                value_im = self.sample(bits)
                self.cycles.append([1, 0, int(element == 0), value_re, value_im])

    def sample(self, bits):
        if bits == self.width:
            return random_sample(self.generator, self.width)
        return self.generator.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1) & ((1 << self.width) - 1)

    def lines(self):
        return [f"{rst_n:x} {clear:x} {start:x} {value_re:04x} {value_im:04x}\n"
                for rst_n, clear, start, value_re, value_im in self.cycles]


def overlap_cases(generator, width):
    cases = {}

    stream = OverlapStimulus(generator, width)
    stream.idle(6, rst_n=0)
    stream.idle(generator.randint(1, 40))
    stream.frames(9)
    stream.idle(600)
    cases["overlap_stream"] = stream

    restart = OverlapStimulus(generator, width)
    restart.idle(6, rst_n=0)
    restart.idle(generator.randint(1, 40))
    restart.frames(4)
    # clear in the middle of a frame, the frames stopping with it
    stop = len(restart.cycles) - model.FRAME_LENGTH + generator.randint(50, 400)
    del restart.cycles[stop:]
    restart.cycles[-1][1] = 1
    restart.cycles[-1][2] = 0
    restart.idle(generator.randint(100, 700))
    restart.frames(5)
    # clear in an output slot, with the next frame 0 three cycles later
    slot_cycle = len(restart.cycles) - 2 * model.FRAME_LENGTH + model.OVERLAP_DELAY + 2 * 37
    del restart.cycles[slot_cycle + 1:]
    restart.cycles[slot_cycle][1] = 1
    restart.cycles[slot_cycle][2] = 0
    restart.idle(3)
    restart.frames(4)
    # rst_n in mid-traffic
    mark = len(restart.cycles)
    restart.frames(1)
    del restart.cycles[mark + 200:]
    restart.idle(25, rst_n=0)
    restart.idle(10)
    restart.frames(4)
    restart.idle(600)
    cases["overlap_restart"] = restart
    return cases


def check_overlap(trace, stimulus, width):
    expected_valid, expected_value, summary = model.overlap_expected([tuple(entry) for entry in stimulus.cycles], width)
    errors = []
    last_write = {}
    writes = collections.defaultdict(list)
    reads = []
    for cycle, fields in enumerate(trace):
        out_valid = int(fields[0])
        value = (int(fields[1], 16), int(fields[2], 16))
        write_en, write_addr = int(fields[3]), int(fields[4], 16)
        read_en, read_addr = int(fields[5]), int(fields[6], 16)
        output_read, head_read = int(fields[7]), int(fields[8])
        if out_valid != expected_valid[cycle]:
            errors.append(f"cycle {cycle}: out_valid {out_valid}, expected {expected_valid[cycle]}")
        if value != expected_value[cycle]:
            errors.append(f"cycle {cycle}: out ({value[0]:04x}, {value[1]:04x}), expected "
                          f"({expected_value[cycle][0]:04x}, {expected_value[cycle][1]:04x})")
        if write_en:
            writes[write_addr].append(cycle)
        if output_read:
            reads.append((cycle, read_addr))
        if write_en and read_en and write_addr == read_addr:
            errors.append(f"cycle {cycle}: store read and write of address {write_addr}")

    # Timing margins of the output reads against the sum that they read and
    # against the next write of the same word, position by position.
    margin_sum = {}
    margin_overwrite = {}
    starts = [cycle for cycle, entry in enumerate(stimulus.cycles) if entry[2]]
    for cycle, address in reads:
        # the output slot of this read comes three cycles later
        slot = cycle + 3
        if slot >= len(expected_valid) or not expected_valid[slot]:
            continue
        start = starts[bisect.bisect_right(starts, slot - model.OVERLAP_DELAY) - 1]
        position = (slot - start - model.OVERLAP_DELAY) // 2
        before = [write for write in writes[address] if write < cycle]
        after = [write for write in writes[address] if write >= cycle]
        # the sum is the first write to this word after in_start of frame m+1
        if not before or before[-1] < start:
            errors.append(f"cycle {cycle}: output read of position {position} before its sum")
            continue
        margin_sum[position] = min(margin_sum.get(position, 10**9), cycle - before[-1] - 1)
        if after:
            margin_overwrite[position] = min(margin_overwrite.get(position, 10**9), after[0] - cycle - 1)
    for position in range(model.HALF):
        if margin_sum.get(position, -1) < 0:
            errors.append(f"position {position}: read {margin_sum.get(position)} cycles after its sum")
        if margin_overwrite.get(position, -1) < 0:
            errors.append(f"position {position}: overwritten {margin_overwrite.get(position)} cycles after its read")
    if margin_sum:
        worst = min(margin_sum, key=margin_sum.get)
        summary["sum_margin"] = f"{margin_sum[worst]} (position {worst})"
        worst = min(margin_overwrite, key=margin_overwrite.get)
        summary["overwrite_margin"] = f"{margin_overwrite[worst]} (position {worst})"
    return errors, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=ROOT / "build/ends/unit", type=pathlib.Path)
    parser.add_argument("--seed", default=1, type=int)
    parser.add_argument("--widths", default="16,12")
    arguments = parser.parse_args()
    arguments.build.mkdir(parents=True, exist_ok=True)

    failed = False
    for width in (int(value) for value in arguments.widths.split(",")):
        generator = random.Random(arguments.seed * 100 + width)
        runs = [("input_framer", name, case, check_framer) for name, case in framer_cases(generator).items()]
        runs += [("overlap_add", name, case, check_overlap) for name, case in overlap_cases(generator, width).items()]
        binaries = {unit: build(unit, width, arguments.build) for unit in UNIT_SOURCES}
        for unit, name, case, check in runs:
            trace = simulate(binaries[unit], f"{name}_w{width}", case.lines(), arguments.build)
            errors, summary = check(trace, case, width)
            status = "FAIL" if errors else "PASS"
            details = ", ".join(f"{key} {value}" for key, value in summary.items())
            print(f"{status} {name} W={width}: {len(case.cycles)} cycles, {details}")
            for error in errors[:10]:
                print(f"  {error}")
            failed = failed or bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
