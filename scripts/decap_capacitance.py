#!/usr/bin/env python3
"""Capacitance and leakage of the kit's decap cells at the flow's corners.

Each cell's capacitance is taken from an AC analysis of its netlist between
VDD and VSS at each corner's supply and temperature, C = Im(I) / (2 pi f V),
and its leakage from the corner's Liberty file.

Usage: decap_capacitance.py [--build DIR] [--frequency HZ] [CELL ...]
"""
import argparse
import math
import os
import re
import shutil
import subprocess
import sys

CELLS = ("sg13g2_decap_4", "sg13g2_decap_8")

# name, model section, supply in V, temperature in C, Liberty corner
CORNERS = (
    ("slow", "mos_ss", 1.08, 125.0, "slow_1p08V_125C"),
    ("typical", "mos_tt", 1.20, 25.0, "typ_1p20V_25C"),
    ("fast", "mos_ff", 1.32, -40.0, "fast_1p32V_m40C"),
)

POWER_UNITS = {"1fW": 1e-15, "1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3, "1W": 1.0}


def fail(message):
    sys.exit(f"decap_capacitance: {message}")


def environment(name):
    value = os.environ.get(name)
    if not value:
        fail(f"{name} is not set")
    return value


def kit_paths():
    pdk = os.path.join(environment("PDK_ROOT"), "ihp-sg13g2")
    platform = os.path.join(environment("FLOW_HOME"), "platforms", "ihp-sg13g2")
    paths = {
        "spiceinit": os.path.join(pdk, "libs.tech", "ngspice", ".spiceinit"),
        "models": os.path.join(pdk, "libs.tech", "ngspice", "models", "cornerMOSlv.lib"),
        "netlist": os.path.join(pdk, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice"),
        "lef": os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
        "liberty": os.path.join(platform, "lib", "sg13g2_stdcell_{}.lib"),
    }
    for key, path in paths.items():
        if key != "liberty" and not os.path.isfile(path):
            fail(f"missing kit file {path}")
    return paths


def write_deck(path, cell, corner, paths, frequency):
    name, section, supply, temperature, _ = corner
    lines = [
        f"* {cell} between VDD and VSS, {name} corner",
        f".lib {paths['models']} {section}",
        f".include {paths['netlist']}",
        f".temp {temperature}",
        f"vsupply vdd 0 dc {supply} ac 1",
        f"xcell vdd 0 {cell}",
        ".control",
        "op",
        "let leakage = -i(vsupply)",
        "print leakage",
        f"ac lin 1 {frequency} {frequency}",
        f"let capacitance = -imag(i(vsupply)) / (2 * pi * {frequency})",
        "print capacitance",
        ".endc",
        ".end",
    ]
    with open(path, "w") as deck:
        deck.write("\n".join(lines) + "\n")


def read_figure(text, name, source):
    match = re.search(rf"^{name}\s*=\s*(\S+)", text, re.M)
    if not match:
        fail(f"no {name} in {source}")
    try:
        value = float(match.group(1))
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        fail(f"{name} in {source} is not a number: {match.group(1)}")
    return value


def simulate(cell, corner, paths, build, frequency):
    stem = f"{cell}_{corner[0]}"
    deck = os.path.join(build, stem + ".cir")
    log = os.path.join(build, stem + ".log")
    write_deck(deck, cell, corner, paths, frequency)
    env = dict(os.environ, PDK="ihp-sg13g2")
    result = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=build, env=env,
                            capture_output=True, text=True)
    with open(log, "w") as channel:
        channel.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"ngspice failed on {deck} (exit {result.returncode}), see {log}")
    if re.search(r"^\s*(Error|ERROR)\b", result.stdout + result.stderr, re.M):
        fail(f"ngspice reported an error on {deck}, see {log}")
    capacitance = read_figure(result.stdout, "capacitance", log)
    leakage = read_figure(result.stdout, "leakage", log)
    if capacitance <= 0:
        fail(f"{cell} has no capacitance at the {corner[0]} corner ({capacitance:g} F), see {log}")
    return capacitance, leakage * corner[2]


def cell_size(lef_text, cell):
    match = re.search(rf"^MACRO {re.escape(cell)}\s*$(.*?)^END {re.escape(cell)}\s*$", lef_text, re.M | re.S)
    if not match:
        fail(f"{cell} is not in the cell LEF")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(1), re.M)
    if not size:
        fail(f"{cell} has no SIZE in the cell LEF")
    return float(size.group(1)), float(size.group(2))


def liberty_leakage(path, cell):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?\s*;', text)
    if not unit or unit.group(1) not in POWER_UNITS:
        fail(f"no known leakage_power_unit in {path}")
    scale = POWER_UNITS[unit.group(1)]
    start = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*{{", text, re.M)
    if not start:
        fail(f"{cell} is not in {path}")
    following = re.search(r"^\s*cell\s*\(", text[start.end():], re.M)
    body = text[start.end():start.end() + following.start()] if following else text[start.end():]
    total = re.search(r"^\s*cell_leakage_power\s*:\s*(\S+?)\s*;", body, re.M)
    if total:
        return float(total.group(1)) * scale
    states = re.findall(r"leakage_power\s*\(\s*\)\s*{[^}]*?value\s*:\s*(\S+?)\s*;", body, re.S)
    if not states:
        fail(f"{cell} has no leakage in {path}")
    return sum(float(value) for value in states) / len(states) * scale


def main():
    parser = argparse.ArgumentParser(description="Capacitance and leakage of decap cells at the flow's corners")
    parser.add_argument("cells", nargs="*", default=list(CELLS), metavar="CELL")
    parser.add_argument("--build", default="build/decap", help="folder for the decks and logs")
    parser.add_argument("--frequency", type=float, default=1e6, help="AC analysis frequency in Hz")
    arguments = parser.parse_args()

    paths = kit_paths()
    os.makedirs(arguments.build, exist_ok=True)
    shutil.copy(paths["spiceinit"], os.path.join(arguments.build, ".spiceinit"))
    lef_text = open(paths["lef"]).read()

    rows = []
    for cell in arguments.cells:
        figures = [simulate(cell, corner, paths, arguments.build, arguments.frequency) for corner in CORNERS]
        width, height = cell_size(lef_text, cell)
        leakages = [liberty_leakage(paths["liberty"].format(corner[4]), cell) for corner in CORNERS]
        rows.append((cell, width, width * height, figures, leakages))

    names = [corner[0] for corner in CORNERS]
    print(f"Capacitance between VDD and VSS, AC at {arguments.frequency:g} Hz")
    print(f"{'cell':<16} {'width um':>8} {'area um2':>8}" + "".join(f" {name + ' fF':>11}" for name in names)
          + "".join(f" {name + ' fF/um2':>14}" for name in names))
    for cell, width, area, figures, _ in rows:
        print(f"{cell:<16} {width:8.2f} {area:8.3f}" + "".join(f" {c * 1e15:11.2f}" for c, _ in figures)
              + "".join(f" {c * 1e15 / area:14.3f}" for c, _ in figures))

    print()
    print("Leakage per cell in pW: Liberty (cell_leakage_power), and the simulated DC current times the supply")
    print(f"{'cell':<16}" + "".join(f" {name + ' lib':>12}" for name in names)
          + "".join(f" {name + ' sim':>12}" for name in names))
    for cell, _, _, figures, leakages in rows:
        print(f"{cell:<16}" + "".join(f" {value * 1e12:12.1f}" for value in leakages)
              + "".join(f" {power * 1e12:12.1f}" for _, power in figures))


if __name__ == "__main__":
    main()
