#!/usr/bin/env python3
"""Clock tree figures of a routed liger_rfi DEF, for the run records.

Prints the routed wire of the clock nets (USE CLOCK) and the cells that drive
them, by master. Usage: clock_figures.py LAYOUT.def
"""
import re
import sys


def fail(message):
    sys.exit(f"clock_figures: {message}")


def main():
    if len(sys.argv) != 2:
        fail("usage: clock_figures.py LAYOUT.def")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(str(error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    if not units:
        fail("no UNITS DISTANCE MICRONS line")
    dbu = int(units.group(1))
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not components or not nets:
        fail("no COMPONENTS or NETS section")
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M))
    # Output pins of the clock cells: X of buffers, Y of inverters, GCLK of gates
    outputs = {"X", "Y", "GCLK"}
    wire = 0.0
    count = 0
    drivers = {}
    for net in nets.group(1).split(";\n"):
        if "+ USE CLOCK" not in net:
            continue
        count += 1
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", net.split("+")[0]):
            if pin in outputs and inst in masters:
                drivers[masters[inst]] = drivers.get(masters[inst], 0) + 1
        for line in net.splitlines():
            if "ROUTED" not in line and "NEW" not in line:
                continue
            # A patch (RECT) and a via add no length
            line = re.sub(r"RECT \( [^)]* \)", "", line)
            x = y = None
            for px, py in re.findall(r"\( ([-\d*]+) ([-\d*]+)", line):
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    wire += abs(nx - x) + abs(ny - y)
                x, y = nx, ny
    if not count:
        fail("no clock nets")
    print(f"clock nets {count}, routed wire {wire / dbu:.0f} um")
    for master in sorted(drivers):
        print(f"clock drivers {master} {drivers[master]}")
    print(f"clock drivers in all {sum(drivers.values())}")


if __name__ == "__main__":
    main()
