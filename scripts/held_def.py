#!/usr/bin/env python3
"""Splice and compare of the held-wiring route (flow/route_held.tcl)."""
import argparse
import re
import sys

ROUTING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")


def fail(message):
    sys.exit(f"held_def: FAIL: {message}")


def read_sections(path, names=("COMPONENTS", "SPECIALNETS", "NETS")):
    """Entries of each section by name, in file order."""
    sections = {}
    current = None
    entry = None
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            words = text.split()
            if current is None:
                if words and words[0] in names and len(words) == 3 and words[2] == ";":
                    current = words[0]
                    sections[current] = {}
                continue
            if words[:2] == ["END", current]:
                if entry is not None:
                    fail(f"{path}: {current} ends inside an entry")
                current = None
                continue
            if entry is None:
                if not text.lstrip().startswith("- "):
                    fail(f"{path}: unexpected line in {current}: {text[:80]}")
                entry = [text]
            else:
                entry.append(text)
            if text.rstrip().endswith(";"):
                name = entry[0].split()[1]
                if name in sections[current]:
                    fail(f"{path}: {name} twice in {current}")
                sections[current][name] = "\n".join(entry)
                entry = None
    for name in names:
        if name not in sections:
            fail(f"{path}: no {name} section")
    return sections


def split_routing(entry):
    """Header of a net entry without its closing semicolon, and its routing."""
    body = entry.rstrip()[:-1].rstrip()
    match = ROUTING.search(body)
    if match is None:
        return body, ""
    return body[: match.start()].rstrip(), body[match.start():]


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def route_records(name, routing, allowed):
    """The routing of one net as plain records for the layout session."""
    records = [f"net {name}"]
    tokens = routing.replace("(", " ( ").replace(")", " ) ").split()
    position = 0
    last = None

    def numbers(count_max):
        nonlocal position
        if tokens[position] != "(":
            fail(f"{name}: expected '(' at {' '.join(tokens[position:position + 4])}")
        end = tokens.index(")", position)
        values = tokens[position + 1:end]
        position = end + 1
        if not 2 <= len(values) <= count_max:
            fail(f"{name}: bad point {values}")
        return values

    while position < len(tokens):
        word = tokens[position]
        if word in ("+", "ROUTED", "NEW"):
            if word == "+" and tokens[position + 1] != "ROUTED":
                fail(f"{name}: only ROUTED wiring is taken, not {tokens[position + 1]}")
            position += 1
            if word != "+":
                layer = tokens[position]
                if layer not in allowed["layers"]:
                    fail(f"{name}: wire on {layer}, outside {' '.join(sorted(allowed['layers']))}")
                position += 1
                rule = ""
                if tokens[position] == "TAPER":
                    rule = " taper"
                    position += 1
                elif tokens[position] in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                    fail(f"{name}: {tokens[position]} in a route is not taken")
                records.append(f"path {layer}{rule}")
                last = None
            continue
        if word == "(":
            values = numbers(3)
            x = last[0] if values[0] == "*" else values[0]
            y = last[1] if values[1] == "*" else values[1]
            last = (x, y)
            records.append(" ".join(["point", x, y] + values[2:]))
            continue
        if word == "RECT":
            position += 1
            values = numbers(4)
            if len(values) != 4:
                fail(f"{name}: bad patch {values}")
            records.append("rect " + " ".join(values))
            continue
        if word in ("VIRTUAL", "MASK"):
            fail(f"{name}: {word} in a route is not taken")
        if word not in allowed["vias"]:
            fail(f"{name}: via {word} is not one of {' '.join(sorted(allowed['vias']))}")
        records.append(f"via {word}")
        position += 1
    return records


def splice(options):
    changed = read_names(options.nets)
    patched = read_sections(options.patched)
    routed = read_sections(options.routed)

    # The scratch design is the patched one: same cells, and the router
    # added none.
    if routed["COMPONENTS"] != patched["COMPONENTS"]:
        added = len(routed["COMPONENTS"]) - len(patched["COMPONENTS"])
        fail(f"the router's cells differ from the patched design ({added:+d} cells)")

    # The scratch design comes back with the held nets unwired.
    if set(routed["NETS"]) != set(patched["NETS"]):
        fail("the router's nets differ from the patched design")
    wired = [name for name, text in routed["NETS"].items() if name not in changed and split_routing(text)[1]]
    if wired:
        fail(f"{len(wired)} held nets have wiring from the router: {' '.join(wired[:10])}")
    rewired = [name for name, text in routed["NETS"].items()
               if split_routing(text)[0] != split_routing(patched["NETS"][name])[0]]
    if rewired:
        fail(f"the router changed the connections of {len(rewired)} nets: {' '.join(rewired[:10])}")

    lower = options.layers.split()
    allowed = {"layers": set(lower), "vias": set(options.vias.split())}
    records = []
    spliced = dict(patched["NETS"])
    for name in changed:
        if name not in patched["NETS"]:
            fail(f"{name} is not a net of the patched design")
        header, old = split_routing(patched["NETS"][name])
        if old:
            fail(f"{name} still has wiring in the patched design")
        routing = split_routing(routed["NETS"][name])[1]
        if not routing:
            fail(f"{name} is left without wiring")
        spliced[name] = f"{header}\n      {routing} ;"
        records.extend(route_records(name, routing, allowed))

    with open(options.routes, "w") as handle:
        handle.write("\n".join(records) + "\n")
    write_spliced(options.patched, spliced, options.out)
    print(f"held_def: {len(changed)} nets spliced, {len(patched['NETS']) - len(changed)} held")


def write_spliced(patched, nets, out):
    """The patched DEF with the changed nets' entries replaced."""
    with open(patched) as source, open(out, "w") as target:
        inside = False
        skipping = False
        for line in source:
            words = line.split()
            if not inside:
                target.write(line)
                inside = len(words) == 3 and words[0] == "NETS"
                continue
            if words[:2] == ["END", "NETS"]:
                target.write(line)
                inside = False
                continue
            if line.lstrip().startswith("- "):
                target.write(nets[words[1]] + "\n")
                skipping = not line.rstrip().endswith(";")
            elif skipping:
                skipping = not line.rstrip().endswith(";")


def compare(options):
    expected = read_sections(options.expected)
    result = read_sections(options.result)
    changed = set(read_names(options.nets))
    faults = []
    for section in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if set(expected[section]) != set(result[section]):
            faults.append(f"{section} differ in names")
            continue
        # The layout tool spaces a net's last patch apart from its semicolon.
        differ = [name for name, text in expected[section].items() if result[section][name].split() != text.split()]
        held = [name for name in differ if name not in changed]
        if held:
            faults.append(f"{len(held)} held {section.lower()} differ: {' '.join(held[:10])}")
        if section == "NETS" and len(differ) > len(held):
            faults.append(f"{len(differ) - len(held)} changed nets differ from the router's")
    if faults:
        fail("; ".join(faults))
    print(f"held_def: {len(result['NETS']) - len(changed)} held nets unchanged, {len(changed)} changed nets as routed")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("splice")
    command.add_argument("--nets", required=True)
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--layers", required=True)
    command.add_argument("--vias", required=True)
    command.add_argument("--routes", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=splice)

    command = commands.add_parser("compare")
    command.add_argument("--nets", required=True)
    command.add_argument("--expected", required=True)
    command.add_argument("--result", required=True)
    command.set_defaults(run=compare)

    options = parser.parse_args()
    options.run(options)


if __name__ == "__main__":
    main()
