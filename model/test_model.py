#!/usr/bin/env python3
"""Self-test of the reference model and the committed cases."""

import filecmp
import math
import sys
import tempfile
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liger_model as model  # noqa: E402
import make_cases  # noqa: E402

TESTS = []
TEN_DB = 3402


def test(function):
    TESTS.append(function)
    return function


def note(text):
    print(f"     {text}")


def setup_writes(enable=1, threshold=TEN_DB, interval=2):
    return [model.Write(None, model.ADDR_THRESHOLD, threshold),
            model.Write(None, model.ADDR_RECORD_INTERVAL, interval),
            model.Write(None, model.ADDR_CTRL, enable)]


def noise_samples(seed, slots, rms=1000.0):
    generator = np.random.default_rng(seed)
    return np.round(generator.normal(0, rms, (slots, 2))).astype(np.int64)


def with_carrier(samples, position, level_db, rms=1000.0, start_slot=0):
    time = np.arange(len(samples))
    amplitude = make_cases.carrier_amplitude(level_db, rms)
    tone = amplitude * np.exp(2j * np.pi * position * time / model.BINS) * (time >= start_slot)
    parts = np.stack([tone.real, tone.imag], axis=1)
    return np.clip(samples + np.round(parts).astype(np.int64), -32768, 32767)


# Transform

@test
def float_transform_equals_numpy():
    generator = np.random.default_rng(11)
    for _ in range(4):
        real = generator.uniform(-20000, 20000, model.BINS)
        imag = generator.uniform(-20000, 20000, model.BINS)
        out_real, out_imag = model.fft512(real, imag, exact=False)
        expected = np.fft.fft(real + 1j * imag) / model.BINS
        got = (out_real + 1j * out_imag)[model.BIT_REVERSED]
        assert np.allclose(got, expected, rtol=0, atol=1e-8), "forward differs from numpy.fft.fft / 512"

        out_real, out_imag = model.fft512(real, imag, inverse=True, exact=False)
        expected = np.fft.ifft(real + 1j * imag) * model.BINS
        got = (out_real + 1j * out_imag)[model.BIT_REVERSED]
        assert np.allclose(got, expected, rtol=0, atol=1e-6), "inverse differs from 512 * numpy.fft.ifft"


@test
def exact_transform_near_numpy():
    generator = np.random.default_rng(12)
    forward_error = 0.0
    inverse_error = 0.0
    for _ in range(50):
        real = generator.integers(-20000, 20000, model.BINS)
        imag = generator.integers(-20000, 20000, model.BINS)
        out_real, out_imag = model.fft512(real, imag)
        expected = np.fft.fft(real + 1j * imag) / model.BINS
        got = (out_real + 1j * out_imag)[model.BIT_REVERSED]
        forward_error = max(forward_error, np.abs(got.real - expected.real).max(),
                            np.abs(got.imag - expected.imag).max())

        spectrum_real = generator.integers(-400, 400, model.BINS)
        spectrum_imag = generator.integers(-400, 400, model.BINS)
        out_real, out_imag = model.fft512(spectrum_real, spectrum_imag, inverse=True)
        expected = np.fft.ifft(spectrum_real + 1j * spectrum_imag) * model.BINS
        got = (out_real + 1j * out_imag)[model.BIT_REVERSED]
        inverse_error = max(inverse_error, np.abs(got.real - expected.real).max(),
                            np.abs(got.imag - expected.imag).max())
    note(f"forward max error {forward_error:.2f} LSB, inverse max error {inverse_error:.2f} LSB")
    assert forward_error < 4, f"forward error {forward_error:.2f} LSB"
    assert inverse_error < 32, f"inverse error {inverse_error:.2f} LSB"


@test
def transform_saturates_at_full_scale():
    real = np.full(model.BINS, 32767)
    imag = np.full(model.BINS, -32768)
    out_real, out_imag = model.fft512(real, imag)
    assert out_real[0] == 32767 and out_imag[0] == -32768
    assert np.count_nonzero(out_real[1:]) == 0 and np.count_nonzero(out_imag[1:]) == 0

    spectrum_real = np.zeros(model.BINS, dtype=np.int64)
    spectrum_imag = np.zeros(model.BINS, dtype=np.int64)
    spectrum_real[0] = 32767
    spectrum_imag[0] = -32768
    out_real, out_imag = model.fft512(spectrum_real, spectrum_imag, inverse=True)
    assert np.all(out_real == 32767) and np.all(out_imag == -32767)

    spectrum_real[:] = 1000
    out_real, _ = model.fft512(spectrum_real, np.zeros(model.BINS), inverse=True)
    assert out_real[0] == 32767 and np.count_nonzero(out_real[1:]) == 0


# Tables and arithmetic steps

@test
def rounding_is_half_away_from_zero():
    cases = {2.5: 3, -2.5: -3, 0.5: 1, -0.5: -1, 0.49: 0, -1.5: -2, 3.0: 3}
    for value, expected in cases.items():
        assert model.round_half_away(value) == expected, f"round({value})"


@test
def tables_are_free_of_ties():
    window = model.window_table(16)
    assert window.max() == 65535 and np.array_equal(window, window[::-1])
    power_sum = window[:256] ** 2 + window[256:] ** 2
    assert np.abs(power_sum - (1 << 32)).max() < (1 << 18)

    # Every table entry must be far from a rounding tie, or a table built
    # with other floating-point code could round it the other way.
    distances = [abs((math.sin(math.pi * (n + 0.5) / 512) * 65536) % 1 - 0.5) for n in range(512)]
    distances += [abs((1024 * math.log2(1 + (m + 0.5) / 1024)) % 1 - 0.5) for m in range(1024)]
    for length in (512, 128, 32, 8):
        for e in range(length):
            for value in (math.cos(2 * math.pi * e / length), math.sin(2 * math.pi * e / length)):
                scaled = abs(value) * 16384
                if abs(scaled - round(scaled)) > 1e-6:
                    distances.append(abs(scaled % 1 - 0.5))
    note(f"closest table value to a rounding tie: {min(distances):.1e}")
    assert min(distances) > 1e-6

    cos, sin = model.twiddle_table(512, 16)
    assert cos[0] == 16384 and sin[0] == 0 and cos[128] == 0 and sin[128] == -16384
    assert np.all(np.diff(model.LOG_FRACTION) >= 0) and model.LOG_FRACTION[-1] == 1023


@test
def log_power_values():
    assert model.log_power([0], [0])[0] == 0
    assert model.log_power([1], [0])[0] == 1
    assert model.log_power([32], [0])[0] == 10 * 1024 + 1
    assert model.log_power([-32768], [-32768])[0] == 31 * 1024 + 1
    generator = np.random.default_rng(13)
    real = generator.integers(-23000, 23000, 5000)
    imag = generator.integers(-23000, 23000, 5000)
    power = real.astype(float) ** 2 + imag.astype(float) ** 2
    value = model.log_power(real, imag)
    keep = power >= 1024
    error = np.abs(value[keep] / 1024 - np.log2(power[keep])) * 1024
    assert error.max() < 1.5, f"log error {error.max():.2f} units"
    assert round(1024 * math.log2(10)) == TEN_DB


@test
def log_power_octave_step():
    generator = np.random.default_rng(14)
    real = generator.integers(1, 16000, 2000)
    base = model.log_power(real, np.zeros_like(real))
    doubled = model.log_power(2 * real, np.zeros_like(real))
    assert np.all(doubled - base == 2048), "4x power must add two octaves"


@test
def peak_suppression_wraps():
    spectrum = np.full(model.BINS, 5000)
    spectrum[1] = 9000
    spectrum[509] = 100
    recorded = model.peak_suppressed(spectrum) - model.RECORD_OFFSET
    assert recorded[1] == 5000
    assert [bin_index for bin_index in range(512) if recorded[bin_index] == 100] == [0, 506, 509]
    assert model.peak_suppressed(np.full(model.BINS, 65000))[7] == 65535


@test
def median_of_25_with_wrap():
    generator = np.random.default_rng(15)
    read_set = generator.integers(0, 30000, (5, model.BINS))
    background = model.median25(read_set)
    for bin_index in (0, 1, 2, 255, 509, 510, 511):
        columns = [(bin_index + offset) % 512 for offset in range(-2, 3)]
        values = sorted(read_set[:, columns].ravel())
        assert background[bin_index] == values[12], f"bin {bin_index}"

    # Twelve large values cannot move the median, thirteen can
    read_set = np.full((5, model.BINS), 1000)
    read_set[:, 0] = 30000
    read_set[:, 1] = 30000
    read_set[:2, 510] = 30000
    assert model.median25(read_set)[511] == 1000
    read_set[2, 510] = 30000
    assert model.median25(read_set)[511] == 30000


@test
def compare_has_no_wrap():
    judge = model.judge
    spectrum = np.array([32767, 1, 0, 3402, 3403])
    background = np.array([32767, 0, 0, 0, 0])
    assert not judge(spectrum, background, 0xFFFF, True)[0]
    assert list(judge(spectrum, background, 0, True)) == [False, True, False, True, True]
    assert list(judge(spectrum, background, TEN_DB, True)) == [False, False, False, False, True]
    assert not judge(spectrum, background, 0, False).any()


@test
def flag_state_saturates():
    words = np.array([0x7FFE, 0x7FFF, 0xFFFF, 0x8005, 0x0003])
    flags = np.array([True, True, True, False, True])
    assert list(model.update_state(words, flags, True)) == [0xFFFF, 0xFFFF, 0xFFFF, 0x0005, 0x8004]
    assert list(model.update_state(words, np.zeros(5, dtype=bool), False)) == [0x7FFE, 0x7FFF, 0x7FFF, 0x0005, 0x0003]


# Frame-level rules

@test
def configuration_timing():
    writes = [model.Write(None, model.ADDR_THRESHOLD, 100),
              model.Write(4, model.ADDR_THRESHOLD, 200),
              model.Write(4, model.ADDR_CTRL, 3),
              model.Write(9, model.ADDR_CTRL, 3)]
    schedule = model.configuration_schedule(writes, 14)
    assert schedule.applied[0] is None
    assert schedule.taken[0].threshold == 100 and schedule.applied[1].threshold == 100
    assert schedule.taken[5].threshold == 100 and schedule.taken[6].threshold == 200
    assert schedule.applied[6].threshold == 100 and schedule.applied[7].threshold == 200
    assert schedule.applied[7].flag_enable and not schedule.applied[6].flag_enable
    assert schedule.clears == {7, 12}


@test
def interval_two_example():
    samples = with_carrier(noise_samples(21, 256 * 36), 100, 40)
    writes = setup_writes() + [model.Write(12, model.ADDR_CTRL, 3)]
    result = model.run(samples, writes)
    stats = result.stats
    recorded = [frame for frame, entry in enumerate(stats) if entry.recorded]
    active = [frame for frame, entry in enumerate(stats) if entry.active]
    flagged = [frame for frame, entry in enumerate(stats) if result.flags[frame, 100]]
    assert recorded[:5] == [0, 2, 4, 6, 8], recorded
    assert [entry.join_count for entry in stats[:11]] == [0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5]

    # Clear written at frame 12 empties the history at the start of frame 15
    assert [frame for frame in recorded if 14 <= frame <= 23] == [14, 15, 17, 19, 21, 23]
    assert stats[14].join_count == 5 and stats[15].join_count == 0 and stats[16].join_count == 0
    assert stats[17].join_count == 1 and stats[24].join_count == 4 and stats[25].join_count == 5
    assert active == list(range(10, 15)) + list(range(25, 36)), active
    assert flagged == active, flagged


@test
def clear_cancels_pending_join():
    samples = noise_samples(22, 256 * 20)
    writes = setup_writes() + [model.Write(9, model.ADDR_CTRL, 3)]
    result = model.run(samples, writes)
    joins = [entry.join_count for entry in result.stats]
    # Frames 10 and 11 are recorded before the clear at 12, so neither joins
    assert joins[10:16] == [5, 5, 0, 0, 1, 1], joins
    assert not any(entry.active for entry in result.stats[12:])


@test
def small_intervals_act_as_two():
    samples = noise_samples(23, 256 * 14)
    reference = model.run(samples, setup_writes(interval=2))
    for interval in (0, 1):
        result = model.run(samples, setup_writes(interval=interval))
        assert [entry.recorded for entry in result.stats] == [entry.recorded for entry in reference.stats]
        assert np.array_equal(result.flags, reference.flags)


@test
def longest_interval():
    samples = noise_samples(24, 256 * 68)
    result = model.run(samples, setup_writes(interval=63))
    joins = [entry.join_count for entry in result.stats]
    assert [frame for frame, entry in enumerate(result.stats) if entry.recorded] == [0, 63]
    assert joins.index(1) == 2 and joins.index(2) == 65
    assert not result.flags.any()


@test
def steady_carriers_from_start_up():
    for offset, expected in ((0, (-1, 0, 1)), (0.25, (-1, 0, 1)), (0.5, (0, 1))):
        samples = with_carrier(noise_samples(31, 256 * 30), 200 + offset, 40)
        result = model.run(samples, setup_writes())
        flags = result.flags[10:]
        for step in expected:
            assert flags[:, 200 + step].all(), f"offset {offset}: bin {200 + step} not flagged in every frame"
        steady = [bin_index - 200 for bin_index in range(190, 211) if flags[:, bin_index].mean() >= 0.9]
        note(f"offset {offset}: bins k{steady[0]:+d} to k{steady[-1]:+d} flagged in 90% of frames")
        # The sine window has no response 1.5 bins away, so k-1 carries no carrier
        if offset == 0.5:
            assert flags[:, 199].mean() < 0.5


@test
def toggled_flagging_and_gate():
    samples = with_carrier(noise_samples(32, 256 * 30), 300, 40)
    writes = setup_writes(enable=0) + [model.Write(8, model.ADDR_CTRL, 1), model.Write(16, model.ADDR_CTRL, 0)]
    result = model.run(samples, writes)
    active = [frame for frame, entry in enumerate(result.stats) if entry.active]
    gate = [frame for frame, entry in enumerate(result.stats) if entry.gate_open]
    assert active == list(range(11, 19)), active
    assert gate == list(range(10, 20)), gate
    assert result.words[18, 300] == 0x8000 | 8 and result.words[19, 300] == 8


@test
def probe_words():
    samples = with_carrier(noise_samples(33, 256 * 20), 50, 40)
    writes = setup_writes() + [model.Write(12, model.ADDR_PROBE, 50), model.Write(15, model.ADDR_PROBE, 51)]
    result = model.run(samples, writes)
    assert result.probes[0] == (50, 0x8000 | 4, 0x8000 | 5)
    assert result.probes[1][0] == 51 and result.probes[1][1:] == (int(result.words[16, 51]), int(result.words[17, 51]))


@test
def cadence_rules():
    valid = [0] * 40
    data = list(range(40))
    for cycle in (3, 5, 9, 13):
        valid[cycle] = 1
    schedules = model.split_schedules(valid, data, data)
    assert len(schedules) == 1 and schedules[0].start_cycle == 3
    assert list(schedules[0].samples[:6, 0]) == [3, 5, 0, 9, 0, 13]
    assert schedules[0].missing_slots[:2] == [2, 4]

    valid = [0] * 40
    for cycle in (0, 2, 5, 7, 9, 11, 14, 16):
        valid[cycle] = 1
    schedules = model.split_schedules(valid, data, data)
    assert [schedule.start_cycle for schedule in schedules] == [0, 14]
    assert schedules[0].misplaced_cycles == [5, 7, 9, 11]
    assert list(schedules[1].samples[:2, 0]) == [14, 16]


# Whole datapath

@test
def round_trip():
    samples = noise_samples(41, 256 * 40)
    result = model.run(samples)
    error = result.output - samples[:len(result.output)]
    maximum = int(np.abs(error).max())
    rms = float(np.sqrt((error.astype(float) ** 2).mean()))
    note(f"noise at 1000 LSB rms: max error {maximum} LSB, rms {rms:.1f} LSB, mean {error.mean():+.2f} LSB")
    assert maximum <= 64 and rms < 12

    phase = 2 * np.pi * 37.3 * np.arange(256 * 20) / model.BINS
    tone = np.round(30000 * np.stack([np.cos(phase), np.sin(phase)], axis=1)).astype(np.int64)
    result = model.run(tone)
    error = result.output - tone[:len(result.output)]
    note(f"tone at 30000 LSB: max error {int(np.abs(error).max())} LSB")
    assert np.abs(error).max() <= 64

    zero = np.zeros((256 * 8, 2), dtype=np.int64)
    assert not model.run(zero).output.any()


@test
def flagged_bins_are_removed():
    samples = with_carrier(noise_samples(42, 256 * 30), 120, 45)
    result = model.run(samples, setup_writes())
    output = result.output[256 * 12:].astype(float)
    spectrum = np.abs(np.fft.fft(output[:, 0] + 1j * output[:, 1]))
    source = samples[256 * 12:len(result.output)].astype(float)
    reference = np.abs(np.fft.fft(source[:, 0] + 1j * source[:, 1]))
    bin_index = round(120 * len(spectrum) / 512)
    depth = 20 * math.log10(reference[bin_index] / spectrum[bin_index])
    note(f"carrier 45 dB above noise: suppressed by {depth:.1f} dB")
    assert depth > 30


@test
def noise_false_alarms():
    samples = noise_samples(43, 256 * 40)
    result = model.run(samples, setup_writes())
    rate = result.flags[10:].mean()
    note(f"noise only, THRESHOLD 10 dB: {100 * rate:.1f}% of bins flagged ({rate * 512:.0f} a frame)")
    # the offset leaves the background unbiased, so few noise bins pass 10 dB
    assert 0.001 < rate < 0.01


# Committed cases

@test
def committed_cases_are_current():
    with tempfile.TemporaryDirectory() as scratch:
        for case in make_cases.case_list():
            make_cases.generate(case, Path(scratch) / case.name, 16)
            committed = make_cases.CASES_DIR / case.name
            for name in ("stimulus.hex", "config.hex", "expected_out.hex", "expected_frames.hex",
                         "expected_probe.hex", "case.txt"):
                assert (committed / name).exists(), f"{case.name}/{name} missing"
                assert filecmp.cmp(committed / name, Path(scratch) / case.name / name, shallow=False), \
                    f"{case.name}/{name} differs from the generator"


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {function.__name__}: {error}")
            if not isinstance(error, AssertionError):
                traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
