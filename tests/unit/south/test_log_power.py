"""log_power against the formula: every exponent with random mantissas, and every mantissa at one exponent."""

import math
import random

import simulate
import south_model

WIDTH = 16
LIMIT = 1 << (WIDTH - 1)
SAMPLES_PER_EXPONENT = 300


def pair_for(power, generator):
    """A random (I, Q) whose power is at least `power` and as close above it as the square root allows."""
    imag = generator.randint(0, math.isqrt(power))
    real = math.isqrt(power - imag * imag)
    if real * real + imag * imag < power:
        real += 1
    real = real if generator.random() < 0.5 else -real
    imag = imag if generator.random() < 0.5 else -imag
    return real, imag


def in_range(real, imag):
    return -LIMIT <= real < LIMIT and -LIMIT <= imag < LIMIT


def vectors(seed=1):
    generator = random.Random(seed)
    pairs = [(0, 0), (1, 0), (0, -1), (-LIMIT, -LIMIT), (-LIMIT, LIMIT - 1), (LIMIT - 1, LIMIT - 1)]
    pairs += [(real, imag) for real in range(-6, 7) for imag in range(-6, 7)]

    # every exponent, random mantissas
    for exponent in range(2 * WIDTH - 1):
        found = 0
        while found < SAMPLES_PER_EXPONENT:
            target = generator.randrange(1 << exponent, 2 << exponent)
            real, imag = pair_for(target, generator)
            power = real * real + imag * imag
            if in_range(real, imag) and power.bit_length() - 1 == exponent:
                pairs.append((real, imag))
                found += 1

    # every mantissa at exponent 20
    for mantissa in range(1024):
        low = (1024 + mantissa) << 10
        while True:
            real, imag = pair_for(low + generator.randrange(1024), generator)
            if (real * real + imag * imag) >> 10 == 1024 + mantissa:
                pairs.append((real, imag))
                break
    generator.shuffle(pairs)
    return pairs


def main():
    pairs = vectors()
    binary = simulate.build("log_power", "tb_log_power", ["tb_log_power.sv"])
    folder = binary.parent.parent
    stimulus = folder / "stimulus.txt"
    response = folder / "response.txt"
    mask = (1 << WIDTH) - 1
    stimulus.write_text("".join(f"{real & mask:04x} {imag & mask:04x}\n" for real, imag in pairs))
    simulate.run(binary, {"input": stimulus, "output": response})

    lines = response.read_text().split()
    rows = [lines[k:k + 4] for k in range(0, len(lines), 4)]
    failures = 0
    exponents = set()
    mantissas = set()
    for index, (real, imag) in enumerate(pairs):
        start, power, out_re, out_im = (int(text, 16) for text in rows[index])
        expected = south_model.log_power(real, imag)
        if start != (index == 0) or power != expected or out_re != real & mask or out_im != imag & mask:
            failures += 1
            if failures < 10:
                print(f"log_power: ({real}, {imag}) gave {power}, expected {expected}")
        square = real * real + imag * imag
        if square:
            exponents.add(square.bit_length() - 1)
            if square.bit_length() - 1 == 20:
                mantissas.add((square >> 10) - 1024)
    print(f"log_power: {len(pairs)} bins, exponents {min(exponents)} to {max(exponents)} "
          f"({len(exponents)}), {len(mantissas)} mantissas at exponent 20, {failures} mismatches")
    return failures == 0


if __name__ == "__main__":
    raise SystemExit(0 if main() else 1)
