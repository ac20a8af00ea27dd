"""Windows of the die that an ECO touched: those that hold a cell that the
start layout lacks, or a wire of a net whose routing differs between the two
layouts. Usage: eco_windows.py [--cells LIST] [--used LIST] START_DEF FINAL_DEF LEF... > windows.tsv
With --cells, the names of the new cells are written to LIST as well. With
--used, the cells named in LIST (spares that a metal-only change put to use)
count as cells of the change too.
"""
import math
import re
import sys
from pathlib import Path

WINDOW_UM = 10.0
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def cell_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = die = None
    cells, nets = {}, {}
    section, statement = None, []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = int(words[-2])
            elif words[0] == "DIEAREA":
                die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section:
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    whole = " ".join(statement)
                    statement = []
                    name = whole.split()[1]
                    if section == "COMPONENTS":
                        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", whole)
                        if placed:
                            cells[name] = (whole.split()[2], int(placed.group(1)), int(placed.group(2)))
                    else:
                        nets[name] = whole
    if units is None or die is None:
        sys.exit(f"{path}: no units or die area")
    return units, die, cells, nets


def wire_runs(statement):
    runs = []
    routed = statement.partition("+ ROUTED")[2]
    for segment in re.split(r"\bNEW\b", routed):
        x = y = None
        points = []
        for found in POINT.finditer(segment):
            x = x if found.group(1) == "*" else int(found.group(1))
            y = y if found.group(2) == "*" else int(found.group(2))
            points.append((x, y))
        runs += list(zip(points, points[1:])) or [(point, point) for point in points]
    return runs


def main():
    arguments = sys.argv[1:]
    cell_list = None
    used = set()
    while arguments[:1] in (["--cells"], ["--used"]):
        if arguments[0] == "--cells":
            cell_list = arguments[1]
        else:
            used = set(Path(arguments[1]).read_text().split())
        arguments = arguments[2:]
    start_units, die, start_cells, start_nets = read_def(arguments[0])
    units, final_die, final_cells, final_nets = read_def(arguments[1])
    if (start_units, die) != (units, final_die):
        sys.exit("the two layouts differ in units or die area")
    sizes = cell_sizes(arguments[2:])
    x0, y0, x1, y1 = (value / units for value in die)
    columns, rows = math.ceil((x1 - x0) / WINDOW_UM), math.ceil((y1 - y0) / WINDOW_UM)
    width, height = (x1 - x0) / columns, (y1 - y0) / rows

    def place(x, y):
        return (min(int((x - x0) / width), columns - 1), min(int((y - y0) / height), rows - 1))

    reasons = {}
    new_cells = []
    for name, (master, x, y) in final_cells.items():
        if (name in start_cells and name not in used) or master.startswith(("FILLER", "TAPCELL")):
            continue
        new_cells.append(name)
        if master not in sizes:
            sys.exit(f"no size for {master}")
        left, bottom = x / units, y / units
        right, top = left + sizes[master][0], bottom + sizes[master][1]
        first, last = place(left, bottom), place(right, top)
        for column in range(first[0], last[0] + 1):
            for row in range(first[1], last[1] + 1):
                reasons.setdefault((column, row), set()).add(f"cell {name}")
    changed = sorted(name for name in start_nets.keys() | final_nets.keys()
                     if start_nets.get(name) != final_nets.get(name))
    for name in changed:
        for statement in (start_nets.get(name, ""), final_nets.get(name, "")):
            for (xa, ya), (xb, yb) in wire_runs(statement):
                first = place(min(xa, xb) / units, min(ya, yb) / units)
                last = place(max(xa, xb) / units, max(ya, yb) / units)
                for column in range(first[0], last[0] + 1):
                    for row in range(first[1], last[1] + 1):
                        reasons.setdefault((column, row), set()).add(f"net {name}")
    if cell_list:
        with open(cell_list, "w") as names:
            names.write("".join(f"{name}\n" for name in sorted(new_cells)))
    print("column\trow\tcells\tnets")
    for (column, row), found in sorted(reasons.items()):
        cells = sum(reason.startswith("cell ") for reason in found)
        print(f"{column}\t{row}\t{cells}\t{len(found) - cells}")
    missing = sorted(used - set(final_cells))
    if missing:
        sys.exit(f"used cells not in the final layout: {', '.join(missing[:5])}")
    print(f"{len(reasons)} of {columns * rows} windows hold {len(new_cells)} new or used cells (fill aside) "
          f"or wires of {len(changed)} rerouted nets", file=sys.stderr)


main()
