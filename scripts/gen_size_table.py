#!/usr/bin/env python3
"""Placed cells of a routed DEF by unit and kind, as reStructuredText tables.

A synthesized cell has no hierarchy in its name, so every cell but a flop or a macro
goes to the unit whose flops and macros its fan-out cone reaches, or else to the unit
whose flops and macros feed it. A cell that neither rule gives one unit is shared.
Spare cells, their ties and decap cells belong to no unit and are counted apart.
With --area it gives their area instead, and the floorplan's area by unit from the
synthesized netlist, checked against the floorplan's utilization report.

Usage: gen_size_table.py ROUTED.def SYNTHESIZED.v [LEF ...]
       gen_size_table.py --area PLACED.def SYNTHESIZED.v UTILIZATION.rpt [LEF ...]
"""
import collections
import glob
import os
import re
import sys

# units, with their cell estimates in the first plan
UNITS = [
    ("u_framer", 5000),
    ("u_fft_fwd", 27000),
    ("u_reorder", 2000),
    ("u_logpow", 4000),
    ("u_history", 4000),
    ("u_median", 18000),
    ("u_flagger", 3000),
    ("u_fft_inv", 27000),
    ("u_overlap", 5000),
    ("u_regs", 2000),
    ("u_config_sync u_status_sync", 500),
    ("u_clk_reset u_hclk_reset", 0),
]
SHARED = "shared by several units"
PORTS = "ports"
SCAN_CLOCK_REPAIR_ESTIMATE = 12500

COLUMNS = [
    ("logic", "logic"),
    ("tie", "ties"),
    ("flop", "flops"),
    ("clock", "clock tree"),
    ("scan", "scan enable"),
    ("repair", "repair"),
    ("port", "port buffers"),
    ("antenna", "antenna diodes"),
]
REPAIR_PREFIXES = ("rebuffer", "fanout", "hold", "load_slew", "max_cap", "remap", "split")
PORT_PREFIXES = ("input", "output", "scan_in_buffer_", "scan_en_port_buffer")

# spare_GROUP_INDEX_KIND, with the group's ties spare_GROUP_tielow_N and spare_GROUP_tiehigh_N
SPARE_POOLS = ("flag_compare", "flag_state", "register_file")
SPARE_NAME = re.compile(r"spare_(?P<group>" + "|".join(SPARE_POOLS) + r"|i\d+)_"
                        r"(?:\d+_(?P<kind>[a-z0-9]+_\d+)|(?P<tie>tielow|tiehigh)_\d+)")
SPARE_TIES = {"tielow": "sg13g2_tielo", "tiehigh": "sg13g2_tiehi"}
ISLANDS = "islands"

# kinds that no unit owns
APART = ("fill", "decap", "macro", "spare", "spare tie")

FLOP_MASTER = re.compile(r"sg13g2_s?df")
AREA_COLUMNS = [
    ("flop", "flops"),
    ("logic", "logic"),
    ("tie", "ties"),
    ("clock", "clock tree"),
    ("scan", "scan enable"),
    ("repair", "repair"),
    ("port", "port buffers"),
    ("antenna", "antenna diodes"),
]
SPARE_ROW = "spare cells with their ties"
DECAP_ROW = "decap cells"


def default_lefs():
    lefs = [os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")))
    return lefs


def read_lines(path):
    try:
        with open(path) as stream:
            yield from stream
    except OSError as error:
        sys.exit(f"gen_size_table: cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        sys.exit(f"gen_size_table: {path} is not a text file")


def read_lefs(paths):
    outputs = collections.defaultdict(set)
    blocks = set()
    sizes = {}
    for path in paths:
        macro = pin = None
        for line in read_lines(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                outputs[macro]
            elif words[0] == "END" and macro and words[1:] == [macro]:
                macro = pin = None
            elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "SIZE" and macro and pin is None and len(words) >= 4:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] in ("OUTPUT", "INOUT"):
                outputs[macro].add(pin)
    if not any(outputs.values()):
        sys.exit("gen_size_table: no cell with an output pin in the LEF files")
    return outputs, blocks, sizes


def read_def(path):
    cells = {}
    nets = {}
    section = None
    net = None
    for line in read_lines(path):
        if line.startswith("COMPONENTS "):
            section = "components"
            continue
        if line.startswith("NETS "):
            section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "components":
            words = line.split()
            if words and words[0] == "-":
                cells[words[1].replace("\\", "")] = words[2]
        elif section == "nets":
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
                nets[net] = []
                text = text[len(net) + 2:]
            if net is None:
                continue
            head = text.split("+")[0].split(";")[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                nets[net].append((None if inst == "PIN" else inst.replace("\\", ""), pin))
            if "+" in text or ";" in text:
                net = None
    if not cells or not nets:
        sys.exit(f"gen_size_table: {path} has no components or no nets")
    return cells, nets


def read_verilog(path):
    text = "".join(read_lines(path))
    header = re.search(r"^module\s+\w+\s*\(([^)]*)\);", text, re.M)
    if not header or text.count("\nmodule ") + text.startswith("module ") != 1:
        sys.exit(f"gen_size_table: {path} is not one flat module")
    ports = {word.strip() for word in header.group(1).split(",")}
    cells = {}
    nets = collections.defaultdict(list)
    body = text[header.end():]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule" or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        match = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            sys.exit(f"gen_size_table: cannot read {statement[:80]!r}")
        cell, name, connections = match.groups()
        name = name.lstrip("\\")
        cells[name] = cell
        for pin, expression in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
            expression = re.sub(r"\d+'[bdho][0-9a-fA-FxzXZ_]+", "", expression)
            for word in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", expression):
                word = word.lstrip("\\")
                nets[word].append((name, pin))
    for word in list(nets):
        if word.split("[")[0] in ports:
            nets[word].append((None, word))
    return cells, dict(nets)


def label(prefixes):
    return ", ".join(f"``{prefix}``" for prefix in prefixes.split())


def unit_of(name):
    top = name.split(".")[0]
    for prefixes, _ in UNITS:
        if top in prefixes.split():
            return label(prefixes)
    return None


def spare_of(name, cell):
    """The group of a spare instance, and whether it is one of the group's ties."""
    match = SPARE_NAME.fullmatch(name)
    if not match:
        sys.exit(f"gen_size_table: spare instance {name} does not follow spare_GROUP_INDEX_KIND, "
                 f"spare_GROUP_tielow_N or spare_GROUP_tiehigh_N with GROUP one of {', '.join(SPARE_POOLS)} or iNN")
    expected = SPARE_TIES.get(match["tie"]) or f"sg13g2_{match['kind']}"
    if cell != expected:
        sys.exit(f"gen_size_table: spare instance {name} is a {cell}, not the {expected} that its name gives")
    return match["group"], match["tie"] is not None


def kind_of(name, cell, blocks):
    if name.startswith("spare_"):
        return "spare tie" if spare_of(name, cell)[1] else "spare"
    if cell in blocks:
        return "macro"
    if cell.startswith("sg13g2_decap"):
        return "decap"
    if cell.startswith("sg13g2_fill"):
        return "fill"
    if cell == "sg13g2_antennanp":
        return "antenna"
    if FLOP_MASTER.match(cell):
        return "flop"
    if cell.startswith("sg13g2_tie"):
        return "tie"
    # The tree builder's cells, the region leaves' splits and the designed
    # trunk's buffers, taps and pads
    if name.startswith(("clkbuf_", "clock_split_", "clk_trunk_", "clk_tap_", "clk_branch_tap_")) or cell.startswith("sg13g2_slgcp"):
        return "clock"
    if name.startswith("scan_en_buffer_"):
        return "scan"
    if name.startswith(PORT_PREFIXES):
        return "port"
    if name.startswith(REPAIR_PREFIXES):
        return "repair"
    return "logic"


def attribute(cells, nets, outputs, blocks):
    """Give each cell its kind and its unit."""
    unknown = set(cells.values()) - set(outputs)
    if unknown:
        sys.exit(f"gen_size_table: no LEF for {sorted(unknown)}")
    kinds = {name: kind_of(name, cell, blocks) for name, cell in cells.items()}
    endpoints = {name for name, kind in kinds.items() if kind in ("flop", "macro")}

    # Spare flops sit on clock leaves and scan chains, and diodes on signal nets.
    # Keep them and their nets out of the cones, or a leaf buffer becomes shared.
    outside = {name for name, kind in kinds.items() if kind in ("fill", "decap", "antenna", "spare", "spare tie")}
    drives = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    port_nets = set()
    outside_nets = set()
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst is None:
                port_nets.add(net)
            elif inst in outside:
                if pin in outputs[cells[inst]]:
                    outside_nets.add(net)
            elif pin in outputs[cells[inst]]:
                drives[inst].append(net)
            else:
                loads[net].append(inst)

    # fan-out cones, in reverse topological order
    combinational = [name for name in kinds if name not in endpoints and name not in outside]
    successors = {name: {load for net in drives[name] for load in loads[net] if load not in endpoints} for name in combinational}
    waiting = collections.Counter(load for name in combinational for load in successors[name])
    order = [name for name in combinational if waiting[name] == 0]
    for name in order:
        for load in successors[name]:
            waiting[load] -= 1
            if waiting[load] == 0:
                order.append(load)
    if len(order) != len(combinational):
        sys.exit(f"gen_size_table: {len(combinational) - len(order)} cells lie on combinational loops")
    reach = {}
    for name in reversed(order):
        found = set()
        for net in drives[name]:
            if net in port_nets:
                found.add(PORTS)
            for load in loads[net]:
                found |= {unit_of(load)} if load in endpoints else reach[load]
        reach[name] = found - {PORTS} or found

    # fan-in cones, for cells that reach no single unit
    driver = {net: name for name, driven in drives.items() for net in driven}
    feeds = collections.defaultdict(list)
    for net, names in loads.items():
        for name in names:
            feeds[name].append(net)
    source = {}
    for name in order:
        found = set()
        for net in feeds[name]:
            if net in outside_nets:
                continue
            if net not in driver:
                found.add(PORTS)
            elif driver[net] in endpoints:
                found.add(unit_of(driver[net]))
            else:
                found |= source[driver[net]]
        source[name] = found - {PORTS} or found

    units = {}
    for name, kind in kinds.items():
        if name in endpoints:
            units[name] = unit_of(name) or SHARED
        elif kind == "port":
            units[name] = PORTS
        elif kind == "antenna":
            units[name] = SHARED
        elif kind not in APART:
            for found in (reach[name], source[name]):
                if len(found) == 1 and PORTS not in found:
                    units[name] = next(iter(found))
                    break
            else:
                units[name] = SHARED
    return kinds, units


def count(cells, kinds, units):
    table = collections.defaultdict(collections.Counter)
    for name in cells:
        if kinds[name] not in APART:
            table[units[name]][kinds[name]] += 1
    return table


def count_spares(cells, kinds):
    """Spare cells by master and group, with pools by name and islands together."""
    table = collections.defaultdict(collections.Counter)
    islands = set()
    for name, cell in cells.items():
        if kinds[name] in ("spare", "spare tie"):
            group = spare_of(name, cell)[0]
            if group not in SPARE_POOLS:
                islands.add(group)
                group = ISLANDS
            table[kinds[name], cell][group] += 1
    return table, len(islands)


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}".rstrip() for value in row[1:]]
    return "\n".join(lines)


def figure(value):
    return f"{value:,}" if value else ""


def area(cells, sizes):
    missing = sorted(set(cells) - set(sizes))
    if missing:
        sys.exit(f"gen_size_table: no SIZE in the LEF files for {missing}")
    return f"{round(sum(sizes[cell] for cell in cells)):,}"


def read_utilization(path):
    """The floorplan report's area lines in um2, its flop count and its core."""
    report = {}
    for line in read_lines(path):
        match = re.match(r"(cells from synthesis|scan increase|macros|total)\s.*?([\d.]+) um2$", line.strip())
        if match:
            report[match[1]] = float(match[2])
        match = re.match(r"scan increase \((\d+) flops\)", line)
        if match:
            report["flops"] = int(match[1])
        match = re.match(r"core for ([\d.]+)%", line)
        if match:
            report["goal"] = float(match[1])
        match = re.match(r"core \d+ rows x \d+ sites\s+([\d.]+) x ([\d.]+) um", line)
        if match:
            report["core"] = float(match[1]) * float(match[2])
    wanted = ("cells from synthesis", "scan increase", "macros", "total", "flops", "goal", "core")
    missing = [key for key in wanted if key not in report]
    if missing:
        sys.exit(f"gen_size_table: {path} has no line for {', '.join(missing)}")
    return report


def scan_twin(cell, sizes):
    twin = cell.replace("sg13g2_df", "sg13g2_sdf", 1)
    if twin not in sizes:
        sys.exit(f"gen_size_table: flop {cell} has no scan twin {twin} in the LEF files")
    return twin


def area_figure(value):
    return f"{round(value):,}" if round(value) else ""


def area_budget(arguments):
    if len(arguments) < 3:
        sys.exit(__doc__)
    outputs, blocks, sizes = read_lefs(arguments[3:] or default_lefs())

    placed_cells, placed_nets = read_def(arguments[0])
    synth_cells, synth_nets = read_verilog(arguments[1])
    missing = sorted((set(placed_cells.values()) | set(synth_cells.values())) - set(sizes))
    if missing:
        sys.exit(f"gen_size_table: no SIZE in the LEF files for {missing}")
    placed_kinds, placed_units = attribute(placed_cells, placed_nets, outputs, blocks)
    synth_kinds, synth_units = attribute(synth_cells, synth_nets, outputs, blocks)
    report = read_utilization(arguments[2])

    labels = [label(prefixes) for prefixes, _ in UNITS] + [SHARED, PORTS]
    unknown = (set(placed_units.values()) | set(synth_units.values())) - set(labels)
    if unknown:
        sys.exit(f"gen_size_table: cells of unknown units {sorted(unknown)}")
    print(".. Generated by scripts/gen_size_table.py --area from the layout's DEF, the synthesized netlist and the floorplan report")
    print()

    # placed area by unit and kind, with spares and decap in rows of their own
    placed = collections.defaultdict(collections.Counter)
    for name, cell in placed_cells.items():
        kind = placed_kinds[name]
        if kind in ("fill", "macro"):
            continue
        if kind == "spare":
            placed[SPARE_ROW]["flop" if FLOP_MASTER.match(cell) else "logic"] += sizes[cell]
        elif kind == "spare tie":
            placed[SPARE_ROW]["tie"] += sizes[cell]
        elif kind == "decap":
            placed[DECAP_ROW][kind] += sizes[cell]
        else:
            placed[placed_units[name]][kind] += sizes[cell]
    rows_in_order = labels + [SPARE_ROW, DECAP_ROW]
    header = ["unit"] + [title for _, title in AREA_COLUMNS] + ["placed"]
    rows = []
    for unit in rows_in_order:
        row = [unit] + [area_figure(placed[unit][kind]) for kind, _ in AREA_COLUMNS]
        rows.append(row + [area_figure(sum(placed[unit].values()))])
    totals = [sum(placed[unit][kind] for unit in rows_in_order) for kind, _ in AREA_COLUMNS]
    placed_total = sum(sum(placed[unit].values()) for unit in rows_in_order)
    rows.append(["total"] + [area_figure(value) for value in totals] + [area_figure(placed_total)])
    print(list_table(header, rows))
    print()

    # the floorplan's figure by unit, every flop at its scan twin's area
    # Areas are LEF SIZE, as the floorplan takes them. Synthesis's cell report uses the
    # Liberty areas instead, and sg13g2_a22oi_1 is 10.8486 um2 there against 10.8864 in its LEF.
    floorplan = collections.defaultdict(collections.Counter)
    flops = 0
    for name, cell in synth_cells.items():
        kind = synth_kinds[name]
        if kind == "macro":
            floorplan[unit_of(name) or SHARED]["macro"] += sizes[cell]
        elif kind == "flop":
            increase = sizes[scan_twin(cell, sizes)] - sizes[cell]
            floorplan[synth_units[name]]["flop"] += sizes[cell] + increase
            floorplan[synth_units[name]]["scan"] += increase
            flops += 1
        else:
            floorplan[synth_units[name]]["logic"] += sizes[cell]
    header = ["unit", "flops", "scan increase in flops", "logic", "macros", "total"]
    rows = []
    for unit in labels:
        counts = floorplan[unit]
        if not any(counts.values()):
            continue
        rows.append([unit] + [area_figure(counts[kind]) for kind in ("flop", "scan", "logic", "macro")]
                    + [area_figure(counts["flop"] + counts["logic"] + counts["macro"])])
    sums = {kind: sum(floorplan[unit][kind] for unit in labels) for kind in ("flop", "scan", "logic", "macro")}
    floorplan_total = sums["flop"] + sums["logic"] + sums["macro"]
    rows.append(["total"] + [area_figure(sums[kind]) for kind in ("flop", "scan", "logic", "macro")]
                + [area_figure(floorplan_total)])
    print(list_table(header, rows))
    print()

    # the units' sums against the floorplan report, to its 0.1 um2
    lines = [
        ("cells from synthesis", sums["flop"] - sums["scan"] + sums["logic"]),
        ("scan increase", sums["scan"]),
        ("macros", sums["macro"]),
        ("total", floorplan_total),
    ]
    header = ["floorplan report line", "sum of the units (um2)", "report (um2)", "difference (um2)"]
    rows = []
    for line, value in lines:
        difference = round(value, 1) - report[line]
        title = f"scan increase ({flops:,} flops)" if line == "scan increase" else line
        rows.append([title, f"{value:,.1f}", f"{report[line]:,.1f}", f"{difference:+,.1f}" if abs(difference) >= 0.05 else ""])
    print(list_table(header, rows))

    if flops != report["flops"]:
        print(f"gen_size_table: the netlist has {flops} flops, the floorplan report {report['flops']}", file=sys.stderr)
    allowed = report["goal"] / 100 * report["core"]
    print(f"{arguments[0]}: {area_figure(placed_total)} um2 of cells besides fill and macros", file=sys.stderr)
    print(f"{arguments[2]}: the total fills {100 * report['total'] / report['core']:.2f}% of the {area_figure(report['core'])} um2 core, "
          f"and {report['goal']:.0f}% leaves it {area_figure(allowed)} um2, "
          + (f"{area_figure(report['total'] - allowed)} um2 less" if report["total"] > allowed
             else f"{area_figure(allowed - report['total'])} um2 to spare"),
          file=sys.stderr)


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--area":
        area_budget(sys.argv[2:])
        return
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    outputs, blocks, sizes = read_lefs(sys.argv[3:] or default_lefs())

    placed_cells, placed_nets = read_def(sys.argv[1])
    placed_kinds, placed_units = attribute(placed_cells, placed_nets, outputs, blocks)
    placed = count(placed_cells, placed_kinds, placed_units)

    synth_cells, synth_nets = read_verilog(sys.argv[2])
    synth_kinds, synth_units = attribute(synth_cells, synth_nets, outputs, blocks)
    synth = count(synth_cells, synth_kinds, synth_units)

    labels = [label(prefixes) for prefixes, _ in UNITS] + [SHARED, PORTS]
    estimates = {label(prefixes): estimate for prefixes, estimate in UNITS}
    unknown = (set(placed) | set(synth)) - set(labels)
    if unknown:
        sys.exit(f"gen_size_table: cells of unknown units {sorted(unknown)}")
    print(".. Generated by scripts/gen_size_table.py from the routed DEF and the synthesized netlist")
    print()

    # placed cells by unit and kind
    header = ["unit"] + [title for _, title in COLUMNS] + ["placed"]
    rows = []
    for unit in labels:
        row = [unit] + [figure(placed[unit][kind]) for kind, _ in COLUMNS]
        rows.append(row + [figure(sum(placed[unit].values()))])
    totals = [sum(placed[unit][kind] for unit in labels) for kind, _ in COLUMNS]
    rows.append(["total"] + [figure(value) for value in totals] + [figure(sum(totals))])
    print(list_table(header, rows))
    print()

    # estimate, synthesis and layout
    header = ["unit", "estimate", "synthesized", "placed"]
    rows = []
    for unit in labels:
        rows.append([unit, figure(estimates.get(unit, 0)), figure(sum(synth[unit].values())), figure(sum(placed[unit].values()))])
    rows.append(["scan, clock tree and repair buffers", figure(SCAN_CLOCK_REPAIR_ESTIMATE), "", ""])
    synth_total = sum(sum(synth[unit].values()) for unit in labels)
    placed_total = sum(sum(placed[unit].values()) for unit in labels)
    estimate_total = sum(estimates.values()) + SCAN_CLOCK_REPAIR_ESTIMATE
    rows.append(["total", figure(estimate_total), figure(synth_total), figure(placed_total)])
    print(list_table(header, rows))
    print()

    # spare cells by master and group
    spares, islands = count_spares(placed_cells, placed_kinds)
    groups = SPARE_POOLS + (ISLANDS,)
    header = ["spare cell"] + [f"``{pool}`` pool" for pool in SPARE_POOLS] + [f"{islands} islands", "total"]
    rows = []
    for kind, title in (("spare", "cells"), ("spare tie", "ties")):
        masters = sorted(cell for spare_kind, cell in spares if spare_kind == kind)
        for cell in masters:
            counts = spares[kind, cell]
            rows.append([f"``{cell}``"] + [figure(counts[group]) for group in groups] + [figure(sum(counts.values()))])
        subtotal = [sum(spares[kind, cell][group] for cell in masters) for group in groups]
        rows.append([title] + [figure(value) for value in subtotal] + [figure(sum(subtotal))])
    totals = [sum(counts[group] for counts in spares.values()) for group in groups]
    rows.append(["total"] + [figure(value) for value in totals] + [figure(sum(totals))])
    print(list_table(header, rows))
    print()

    # decap cells by master
    decaps = collections.Counter(cell for name, cell in placed_cells.items() if placed_kinds[name] == "decap")
    header = ["decap cell", "placed", "area (um2)"]
    rows = [[f"``{cell}``", figure(decaps[cell]), area([cell] * decaps[cell], sizes)] for cell in sorted(decaps)]
    rows.append(["total", figure(sum(decaps.values())), area(list(decaps.elements()), sizes)])
    print(list_table(header, rows))
    print()

    # function, spare and decap cells
    classes = [
        ("function cells", lambda kind: kind not in APART),
        ("spare cells with their ties", lambda kind: kind in ("spare", "spare tie")),
        ("decap cells", lambda kind: kind == "decap"),
    ]
    header = ["placed cells", "count", "area (um2)"]
    rows = []
    counted = []
    for title, member in classes:
        members = [cell for name, cell in placed_cells.items() if member(placed_kinds[name])]
        counted += members
        rows.append([title, figure(len(members)), area(members, sizes)])
    rows.append(["total", figure(len(counted)), area(counted, sizes)])
    print(list_table(header, rows))

    # what else the DEF holds
    fill = sum(1 for kind in placed_kinds.values() if kind == "fill")
    macros = sum(1 for kind in placed_kinds.values() if kind == "macro")
    kept = sum(1 for name in synth_cells if name in placed_cells and synth_kinds[name] != "macro")
    print(f"{sys.argv[1]}: {len(placed_cells)} components, {fill} fill, {macros} macros, {placed_total} function cells, "
          f"{sum(totals)} spare cells and ties, {sum(decaps.values())} decap cells", file=sys.stderr)
    print(f"{sys.argv[2]}: {synth_total} cells besides macros, {kept} of them kept in the layout", file=sys.stderr)


if __name__ == "__main__":
    main()
