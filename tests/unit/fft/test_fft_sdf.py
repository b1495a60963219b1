#!/usr/bin/env python3
"""Unit test of fft_sdf against the FFT arithmetic of the specification."""

import argparse
import math
import os
import pathlib
import subprocess
import sys

import numpy as np

FRAME = 512
ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent


def datapath_width():
    text = (ROOT / "rtl" / "liger_rfi_pkg.sv").read_text()
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:4] == ["parameter", "int", "DATAPATH_WIDTH", "="]:
            return int(words[4])
    raise SystemExit("DATAPATH_WIDTH not found in liger_rfi_pkg.sv")


# Arithmetic of the specification

def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def bitrev9(index):
    return int(f"{index:09b}"[::-1], 2)


def sat(values, width):
    return np.clip(values, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def twiddle(length, exponent, width):
    angle = 2 * math.pi * exponent / length
    scale = 1 << (width - 2)
    return (round_half_away(math.cos(angle) * scale),
            round_half_away(-math.sin(angle) * scale))


def fft_spec(real, imag, width, inverse):
    """Nine stages in place on v[0..511]; returns the array in index order."""
    def scale(values):
        if inverse:
            return sat(values, width)
        return sat((values >> 1) + (values & (values >> 1) & 1), width)

    v_re = np.array(real, dtype=np.int64)
    v_im = np.array(imag, dtype=np.int64)
    if inverse:
        v_im = sat(-v_im, width)

    def bf2i(length):
        a_re = v_re.reshape(-1, 2, length // 2)
        a_im = v_im.reshape(-1, 2, length // 2)
        top_re, bottom_re = a_re[:, 0].copy(), a_re[:, 1].copy()
        top_im, bottom_im = a_im[:, 0].copy(), a_im[:, 1].copy()
        a_re[:, 0] = scale(top_re + bottom_re)
        a_re[:, 1] = scale(top_re - bottom_re)
        a_im[:, 0] = scale(top_im + bottom_im)
        a_im[:, 1] = scale(top_im - bottom_im)

    for pair in range(4):
        length = FRAME >> (2 * pair)
        quarter = length // 4

        # BF2I
        bf2i(length)

        # BF2II, with b times -j in the second half of the block
        b_re = v_re.reshape(-1, 2, 2, quarter)
        b_im = v_im.reshape(-1, 2, 2, quarter)
        for half in range(2):
            top_re = b_re[:, half, 0].copy()
            top_im = b_im[:, half, 0].copy()
            other_re = b_re[:, half, 1].copy()
            other_im = b_im[:, half, 1].copy()
            if half == 1:
                other_re, other_im = other_im, -other_re
            b_re[:, half, 0] = scale(top_re + other_re)
            b_im[:, half, 0] = scale(top_im + other_im)
            b_re[:, half, 1] = scale(top_re - other_re)
            b_im[:, half, 1] = scale(top_im - other_im)

        # twiddle
        rounding = 1 << (width - 3)
        for r in range(length):
            factor = (0, 2, 1, 3)[r // quarter]
            c, s = twiddle(length, (r % quarter) * factor, width)
            x_re = v_re[r::length].copy()
            x_im = v_im[r::length].copy()
            v_re[r::length] = sat((x_re * c - x_im * s + rounding) >> (width - 2), width)
            v_im[r::length] = sat((x_re * s + x_im * c + rounding) >> (width - 2), width)

    # stage 8
    bf2i(2)

    if inverse:
        v_im = sat(-v_im, width)
    return v_re, v_im


# Frames

def random_frame(rng, amplitude, width):
    low = max(-amplitude, -(1 << (width - 1)))
    return (rng.integers(low, amplitude + 1, FRAME),
            rng.integers(low, amplitude + 1, FRAME))


def tone_frame(amplitude, frequency):
    n = np.arange(FRAME)
    phase = 2 * np.pi * frequency * n / FRAME
    return (np.array([round_half_away(amplitude * math.cos(p)) for p in phase]),
            np.array([round_half_away(amplitude * math.sin(p)) for p in phase]))


def extreme_frame(rng, width):
    top = (1 << (width - 1)) - 1
    bottom = -(1 << (width - 1))
    return (rng.choice([top, bottom], FRAME), rng.choice([top, bottom], FRAME))


def constant_frame(value):
    return np.full(FRAME, value), np.full(FRAME, value)


def bin_frame(amplitude, bin_index):
    real = np.zeros(FRAME, dtype=np.int64)
    imag = np.zeros(FRAME, dtype=np.int64)
    real[bin_index] = amplitude
    imag[bin_index] = -amplitude
    return real, imag


# Model against numpy.fft

def signal_to_noise(result, reference):
    error = np.sum(np.abs(result - reference) ** 2)
    return 10 * math.log10(np.sum(np.abs(reference) ** 2) / max(error, 1e-30))


def narrowing(width):
    """SNR bounds are set for 16 bits; rounding noise grows by up to 8 dB per bit below."""
    return 8 * (16 - width)


def check_model(width, rng):
    """The pseudo-code must be a DFT (inverse: N times the inverse DFT) in bit-reversed order."""
    order = np.array([bitrev9(i) for i in range(FRAME)])
    top = (1 << (width - 1)) - 1
    # Inputs stay within full scale in magnitude, because a saturated result
    # is no DFT. Random parts of full scale exceed it, so they are checked
    # against the RTL only.
    diagonal = int(top / math.sqrt(2))
    cases = [
        ("forward random", False, random_frame(rng, diagonal, width), 58),
        ("forward single tone", False, tone_frame(top, 37), 90),
        ("forward random small", False, random_frame(rng, 1 << (width - 4), width), 43),
        ("inverse random small", True, random_frame(rng, 1 << (width - 10), width), 45),
        ("inverse single bin", True, bin_frame(diagonal, 123), 80),
    ]
    failed = False
    for name, inverse, (real, imag), least_snr in cases:
        least_snr -= narrowing(width)
        result_re, result_im = fft_spec(real, imag, width, inverse)
        result = result_re + 1j * result_im
        signal = np.asarray(real) + 1j * np.asarray(imag)
        if inverse:
            reference = np.fft.ifft(signal) * FRAME
        else:
            reference = np.fft.fft(signal) / FRAME
        snr = signal_to_noise(result, reference[order])
        largest = np.max(np.abs(result - reference[order]))
        verdict = "ok" if snr >= least_snr else "FAIL"
        failed |= snr < least_snr
        print(f"model {name}: SNR {snr:.1f} dB (at least {least_snr}), "
              f"largest error {largest:.2f} LSB, {verdict}")
    return not failed


# Stimulus and expected response

class Stimulus:
    def __init__(self, width, rng):
        self.width = width
        self.rng = rng
        self.clear = []
        self.start = []
        self.real = []
        self.imag = []

    def idle(self, count):
        """Cycles without in_start, carrying random data that must not matter."""
        for _ in range(count):
            self.clear.append(0)
            self.start.append(0)
            self.real.append(int(self.rng.integers(0, 1 << self.width)))
            self.imag.append(int(self.rng.integers(0, 1 << self.width)))

    def frame(self, real, imag, clear_at=None):
        for n in range(FRAME):
            if clear_at is not None and n == clear_at:
                self.clear.append(1)
                self.start.append(0)
                self.real.append(int(real[n]))
                self.imag.append(int(imag[n]))
                return
            self.clear.append(0)
            self.start.append(1 if n == 0 else 0)
            self.real.append(int(real[n]))
            self.imag.append(int(imag[n]))

    def write(self, path):
        mask = (1 << self.width) - 1
        digits = (2 * self.width + 2 + 3) // 4
        with open(path, "w") as handle:
            for clear, start, real, imag in zip(self.clear, self.start, self.real, self.imag):
                word = (clear << (2 * self.width + 1)) | (start << (2 * self.width))
                word |= ((real & mask) << self.width) | (imag & mask)
                handle.write(f"{word:0{digits}x}\n")

    def __len__(self):
        return len(self.clear)


def expected_frames(stimulus, latency):
    """Frames that the schedule delivers: (first input cycle, out_start cycle, last valid cycle).

    A clear before out_start cancels the frame, and output samples after a
    clear are not compared."""
    cycles = len(stimulus)
    clears = [n for n in range(cycles) if stimulus.clear[n]]
    frames = []
    running = False
    schedule_start = 0
    for n in range(cycles):
        if stimulus.clear[n]:
            running = False
            continue
        if not running and stimulus.start[n]:
            running = True
            schedule_start = n
        if not running or (n - schedule_start) % FRAME != 0:
            continue
        out_cycle = n + latency
        if out_cycle >= cycles or any(n <= c < out_cycle for c in clears):
            continue
        later_clears = [c for c in clears if c >= out_cycle]
        last_valid = later_clears[0] if later_clears else cycles - 1
        frames.append((n, out_cycle, last_valid))
    return frames


def to_signed(value, width):
    return value - (1 << width) if value >= 1 << (width - 1) else value


def read_response(path, width):
    lines = pathlib.Path(path).read_text().splitlines()
    latency = int(lines[0].split()[1])
    rows = [line.split() for line in lines[1:]]
    return latency, rows


def check_run(name, stimulus, response_path, width, inverse, expected_latency):
    latency, rows = read_response(response_path, width)
    errors = []
    if latency != expected_latency:
        errors.append(f"FFT_LATENCY {latency}, expected {expected_latency}")
    frames = expected_frames(stimulus, latency)
    start_cycles = {out_cycle for _, out_cycle, _ in frames}

    for n, row in enumerate(rows):
        if row[0] not in ("0", "1"):
            errors.append(f"cycle {n}: out_start is {row[0]}")
        elif (row[0] == "1") != (n in start_cycles):
            errors.append(f"cycle {n}: out_start {row[0]}, expected {int(n in start_cycles)}")

    outputs = {}
    compared = 0
    for first, out_cycle, last_valid in frames:
        real = np.array([to_signed(v, width) for v in stimulus.real[first:first + FRAME]])
        imag = np.array([to_signed(v, width) for v in stimulus.imag[first:first + FRAME]])
        model_re, model_im = fft_spec(real, imag, width, inverse)
        got_re = []
        got_im = []
        for index in range(FRAME):
            cycle = out_cycle + index
            if cycle > last_valid:
                break
            row = rows[cycle]
            if any(ch in "xzXZ" for ch in row[1] + row[2]):
                errors.append(f"cycle {cycle}: unknown output {row[1]} {row[2]}")
                continue
            value_re = to_signed(int(row[1], 16), width)
            value_im = to_signed(int(row[2], 16), width)
            got_re.append(value_re)
            got_im.append(value_im)
            compared += 1
            if value_re != model_re[index] or value_im != model_im[index]:
                errors.append(f"frame at {first}, index {index}: got ({value_re}, {value_im}), "
                              f"expected ({model_re[index]}, {model_im[index]})")
        if len(got_re) == FRAME:
            outputs[first] = (np.array(got_re), np.array(got_im))

    verdict = "ok" if not errors else "FAIL"
    print(f"rtl {name}: FFT_LATENCY {latency}, {len(frames)} frames, {compared} samples "
          f"compared bit for bit, {len(errors)} mismatches, {verdict}")
    for line in errors[:20]:
        print("  " + line)
    return not errors, outputs


# Simulation

def sources(testbench):
    pdk = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    memories = pdk / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    rtl = ROOT / "rtl"
    files = [rtl / "liger_rfi_pkg.sv", rtl / "clock_gate.sv", ROOT / "tb" / "models" / "sg13g2_slgcp_1.v"]
    files += sorted(rtl.glob("fft_*.sv"))
    files += [rtl / "sram_2p_256x32.sv",
              memories / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
              memories / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
              testbench]
    return [str(path) for path in files]


def build(simulator, width, inverse, build_dir):
    folder = build_dir / f"{simulator}_width{width}_inverse{int(inverse)}"
    folder.mkdir(parents=True, exist_ok=True)
    files = sources(HERE / "tb_fft_sdf.sv")
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "--assert", "-j", "1", "--timescale",
                   "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
                   f"-GW={width}", f"-GINVERSE={int(inverse)}",
                   "--top-module", "tb_fft_sdf", "--Mdir", str(folder), "-o", "simulation"]
        subprocess.run(command + files, check=True, stdout=subprocess.DEVNULL)
        return [str(folder / "simulation")]
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", f"-Ptb_fft_sdf.W={width}",
               f"-Ptb_fft_sdf.INVERSE={int(inverse)}",
               "-s", "tb_fft_sdf", "-o", str(folder / "simulation.vvp")]
    subprocess.run(command + files, check=True)
    return ["vvp", "-n", str(folder / "simulation.vvp")]


def simulate(simulator, inverse, stimulus, build_dir, name, executables):
    key = (simulator, stimulus.width, inverse)
    if key not in executables:
        executables[key] = build(simulator, stimulus.width, inverse, build_dir)
    stimulus_path = build_dir / f"{name}.stimulus"
    response_path = build_dir / f"{name}.response"
    stimulus.write(stimulus_path)
    command = executables[key] + [f"+stimulus={stimulus_path}", f"+response={response_path}",
                                  f"+cycles={len(stimulus)}"]
    result = subprocess.run(command, capture_output=True, text=True)
    complaints = [line for line in (result.stdout + result.stderr).splitlines()
                  if "error" in line.lower()]
    if result.returncode != 0 or complaints:
        raise SystemExit(f"simulation {name} failed: " + "; ".join(complaints[:5]))
    return response_path


# Test cases

def main_stimulus(width, rng, inverse):
    top = (1 << (width - 1)) - 1
    stimulus = Stimulus(width, rng)
    stimulus.idle(37)
    stimulus.frame(*random_frame(rng, top, width))
    stimulus.frame(*random_frame(rng, 4, width))
    if inverse:
        stimulus.frame(*bin_frame(top, 300))
    stimulus.frame(*tone_frame(top, 37))
    stimulus.frame(*tone_frame(top, -200))
    stimulus.frame(*extreme_frame(rng, width))
    stimulus.frame(*constant_frame(-top - 1))
    stimulus.frame(*random_frame(rng, top, width))
    # clear in the middle of a frame, with the frame before still in the pipeline
    stimulus.frame(*random_frame(rng, top, width), clear_at=200)
    stimulus.idle(101)
    stimulus.frame(*random_frame(rng, top, width))
    stimulus.frame(*random_frame(rng, 1 << (width - 4), width))
    stimulus.frame(*tone_frame(top // 2, 5))
    stimulus.frame(*random_frame(rng, top, width))
    # the schedule keeps running on zero frames until the last output is out
    stimulus.frame(*constant_frame(0))
    stimulus.frame(*constant_frame(0))
    return stimulus


def round_trip_frames(width, rng):
    top = (1 << (width - 1)) - 1
    return [random_frame(rng, top // 4, width),
            tone_frame(top, 77),
            random_frame(rng, top // 4, width),
            tone_frame(top // 8, 3)]


def frames_stimulus(width, rng, frames):
    stimulus = Stimulus(width, rng)
    stimulus.idle(11)
    for real, imag in frames:
        stimulus.frame(real, imag)
    stimulus.frame(*constant_frame(0))
    stimulus.frame(*constant_frame(0))
    return stimulus


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--build-dir", default=ROOT / "build" / "fft" / "unit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--width", type=int, default=datapath_width(),
                        help="DATAPATH_WIDTH to test, 12 to 16")
    arguments = parser.parse_args()

    width = arguments.width
    rng = np.random.default_rng(arguments.seed)
    build_dir = pathlib.Path(arguments.build_dir)
    build_dir.mkdir(parents=True, exist_ok=True)
    executables = {}
    passed = check_model(width, rng)

    # FFT_LATENCY: 511 cycles of fill, one input and one output register,
    # nine butterfly registers and four twiddle pipelines of two
    latency = 511 + 2 + 9 + 4 * 2

    for inverse in (False, True):
        name = f"main_inverse{int(inverse)}"
        stimulus = main_stimulus(width, rng, inverse)
        response = simulate(arguments.simulator, inverse, stimulus, build_dir, name, executables)
        ok, _ = check_run(name, stimulus, response, width, inverse, latency)
        passed &= ok

    # forward, then inverse on the bins in natural order
    frames = round_trip_frames(width, rng)
    forward = frames_stimulus(width, rng, frames)
    response = simulate(arguments.simulator, False, forward, build_dir, "trip_forward", executables)
    ok, spectra = check_run("trip_forward", forward, response, width, False, latency)
    passed &= ok
    order = np.array([bitrev9(i) for i in range(FRAME)])
    natural = []
    for first in sorted(spectra)[:len(frames)]:
        real, imag = spectra[first]
        bins_re = np.zeros(FRAME, dtype=np.int64)
        bins_im = np.zeros(FRAME, dtype=np.int64)
        bins_re[order] = real
        bins_im[order] = imag
        natural.append((bins_re, bins_im))
    inverse_stimulus = frames_stimulus(width, rng, natural)
    response = simulate(arguments.simulator, True, inverse_stimulus, build_dir, "trip_inverse",
                        executables)
    ok, signals = check_run("trip_inverse", inverse_stimulus, response, width, True, latency)
    passed &= ok
    if len(signals) < len(frames):
        print("round trip: frames missing, FAIL")
        passed = False
    for count, first in enumerate(sorted(signals)[:len(frames)]):
        real, imag = signals[first]
        time_re = np.zeros(FRAME, dtype=np.int64)
        time_im = np.zeros(FRAME, dtype=np.int64)
        time_re[order] = real
        time_im[order] = imag
        source_re, source_im = frames[count]
        error = (time_re - source_re) + 1j * (time_im - source_im)
        snr = signal_to_noise(time_re + 1j * time_im, source_re + 1j * source_im)
        largest = np.max(np.abs(error))
        least_snr = 50 - narrowing(width)
        ok = snr >= least_snr
        passed &= ok
        print(f"round trip frame {count}: SNR {snr:.1f} dB (at least {least_snr}), largest error "
              f"{largest:.1f} LSB at sample {int(np.argmax(np.abs(error)))}, {'ok' if ok else 'FAIL'}")

    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
