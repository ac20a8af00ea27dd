#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^\s*-\s+(\S+)")


def fail(message):
    sys.exit(f"splice_routes: {message}")


# the NETS section as a list of lines before, entries by name, and lines after
def nets_section(path):
    lines = Path(path).read_text().splitlines(keepends=True)
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        fail(f"{path} has no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = ENTRY.match(line)
        if match and current is None:
            current = match.group(1)
            order.append(current)
            entries[current] = []
        if current is None:
            fail(f"{path}: a line of NETS lies outside an entry: {line.strip()}")
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return lines[:start + 1], order, entries, lines[end:]


KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD", "RECT", "VIRTUAL", "MASK", "USE", "SIGNAL", "CLOCK",
            "SOURCE", "TIMING", "NETLIST", "WEIGHT", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "PROPERTY",
            "NONDEFAULTRULE", "POWER", "GROUND", "RESET", "SCAN", "TIEOFF", "ANALOG", "DIST", "TEST"}


# metal layers and vias named in the routing of an entry
def route_layers(lines):
    text = " ".join(line.strip() for line in lines)
    routing = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
    layers = set()
    tokens = routing.replace("(", " ( ").replace(")", " ) ").split()
    for index, token in enumerate(tokens):
        previous = tokens[index - 1] if index else "ROUTED"
        if token in KEYWORDS or token in "()*;+" or re.fullmatch(r"-?\d+", token):
            continue
        if previous in ("ROUTED", "NEW") or previous == ")":
            layers.add(token)
    return layers


def main():
    parser = argparse.ArgumentParser(description="Put the routes of the changed nets into the patched DEF.")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routes", required=True, help="DEF of the scratch routing, changed nets in NETS")
    parser.add_argument("--changed", required=True, help="list of the changed nets")
    parser.add_argument("--start", required=True, help="DEF of the start layout, for the layers whose shapes changed")
    parser.add_argument("--layers", required=True, help="report of the layers and vias that changed")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    changed = [name for name in Path(arguments.changed).read_text().split() if name]
    head, order, entries, tail = nets_section(arguments.patched)
    _, routed_order, routed, _ = nets_section(arguments.routes)
    missing = [name for name in changed if name not in routed]
    if missing:
        fail(f"{len(missing)} changed nets have no entry in {arguments.routes}, e.g. {missing[0]}")
    # held nets are listed there too, with their wiring as special wires
    rerouted = [name for name in routed_order if name not in changed and "+ ROUTED" in "".join(routed[name])]
    if rerouted:
        fail(f"{len(rerouted)} nets other than the changed ones were routed, e.g. {rerouted[0]}")
    for name in changed:
        if name not in entries:
            fail(f"changed net {name} is not in {arguments.patched}")
        entries[name] = routed[name]
    _, _, start, _ = nets_section(arguments.start)
    touched = set()
    for name in changed:
        before = route_layers(start.get(name, []))
        after = route_layers(routed[name])
        if start.get(name) != routed[name]:
            touched |= before | after
    metals = sorted(layer for layer in touched if re.fullmatch(r"M\d+", layer))
    vias = sorted(touched - set(metals))
    Path(arguments.layers).write_text(
        f"changed nets\t{len(changed)}\nmetal layers\t{' '.join(metals)}\nvias\t{' '.join(vias)}\n")
    with open(arguments.out, "w") as handle:
        handle.writelines(head)
        for name in order:
            handle.writelines(entries[name])
        handle.writelines(tail)
    print(f"splice_routes: {len(changed)} nets took their new routes, {len(order) - len(changed)} kept theirs")


if __name__ == "__main__":
    main()
