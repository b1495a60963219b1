#!/usr/bin/env python3
"""Placed cells of a routed DEF by unit and kind, as reStructuredText tables.

A synthesized cell has no hierarchy in its name, so every cell but a flop or a macro
goes to the unit whose flops and macros its fan-out cone reaches, or else to the unit
whose flops and macros feed it. A cell that neither rule gives one unit is shared.

Usage: gen_size_table.py ROUTED.def SYNTHESIZED.v [LEF ...]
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


def default_lefs():
    lefs = [os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")))
    return lefs


def read_lefs(paths):
    outputs = collections.defaultdict(set)
    blocks = set()
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                outputs[macro]
            elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] in ("OUTPUT", "INOUT"):
                outputs[macro].add(pin)
    if not any(outputs.values()):
        sys.exit("gen_size_table: no cell with an output pin in the LEF files")
    return outputs, blocks


def read_def(path):
    cells = {}
    nets = {}
    section = None
    net = None
    for line in open(path):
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
    text = open(path).read()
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


def kind_of(name, cell, blocks):
    if cell in blocks:
        return "macro"
    if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
        return "fill"
    if cell == "sg13g2_antennanp":
        return "antenna"
    if re.match(r"sg13g2_s?df", cell):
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
    drives = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    port_nets = set()
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst is None:
                port_nets.add(net)
            elif pin in outputs[cells[inst]]:
                drives[inst].append(net)
            else:
                loads[net].append(inst)

    # fan-out cones, in reverse topological order
    combinational = [name for name, kind in kinds.items() if name not in endpoints and kind not in ("fill", "antenna")]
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
        elif kind != "fill":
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
        if kinds[name] not in ("fill", "macro"):
            table[units[name]][kinds[name]] += 1
    return table


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}".rstrip() for value in row[1:]]
    return "\n".join(lines)


def figure(value):
    return f"{value:,}" if value else ""


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    outputs, blocks = read_lefs(sys.argv[3:] or default_lefs())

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

    # what else the DEF holds
    fill = sum(1 for kind in placed_kinds.values() if kind == "fill")
    macros = sum(1 for kind in placed_kinds.values() if kind == "macro")
    kept = sum(1 for name in synth_cells if name in placed_cells and synth_kinds[name] != "macro")
    print(f"{sys.argv[1]}: {len(placed_cells)} components, {fill} fill, {macros} macros, {placed_total} placed cells", file=sys.stderr)
    print(f"{sys.argv[2]}: {synth_total} cells besides macros, {kept} of them kept in the layout", file=sys.stderr)


if __name__ == "__main__":
    main()
