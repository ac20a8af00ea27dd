"""Windows of the die that the sign-off's DRC draws covered, over several runs.

Each run leaves one GDS a window, holding every shape that touches the
window and a margin of 0.6 um round it. Shapes under 2 um on each side
then lie within 1.6 um of the window, so the window is the column and row
whose reach holds the most of them. Usage: drc_windows.py [--needed WINDOWS.tsv] DEF RUN_FOLDER...
"""
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
MARGIN_UM = 0.6
SMALL_UM = 2.0


def die_of(def_file):
    units = die = None
    with open(def_file) as text:
        for line in text:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = [int(value) for value in found.groups()]
                break
    if units is None or die is None:
        sys.exit(f"no units or die area in {def_file}")
    return [value / units for value in die]


def window_of(gds, die):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    x0, y0, x1, y1 = die
    columns, rows = math.ceil((x1 - x0) / WINDOW_UM), math.ceil((y1 - y0) / WINDOW_UM)
    width, height = (x1 - x0) / columns, (y1 - y0) / rows
    xs, ys = [], []
    for index in layout.layer_indexes():
        for shape in top.begin_shapes_rec(index).each():
            box = shape.shape().dbbox().transformed(shape.dtrans())
            if box.width() < SMALL_UM and box.height() < SMALL_UM:
                xs.append(box.center().x)
                ys.append(box.center().y)
    if not xs:
        sys.exit(f"{gds}: no small shape to place the window by")

    # Every small shape of the cut lies within the window, its margin and half
    # a shape, but for those of the nearest tap cell, which the cut adds for
    # the latch-up rule. The window is the one whose reach holds the most.
    reach = MARGIN_UM + SMALL_UM / 2
    def held(column, row):
        left, bottom = x0 + column * width - reach, y0 + row * height - reach
        right, upper = x0 + (column + 1) * width + reach, y0 + (row + 1) * height + reach
        return sum(1 for x, y in zip(xs, ys) if left <= x <= right and bottom <= y <= upper)
    middle = (int((sorted(xs)[len(xs) // 2] - x0) / width), int((sorted(ys)[len(ys) // 2] - y0) / height))
    counts = {(column, row): held(column, row)
              for column in range(max(middle[0] - 2, 0), min(middle[0] + 3, columns))
              for row in range(max(middle[1] - 2, 0), min(middle[1] + 3, rows))}
    best = max(counts.values())
    found = [place for place, count in counts.items() if count == best]
    if len(found) != 1 or best < len(xs) / 2:
        sys.exit(f"{gds}: {len(found)} windows hold {best} of {len(xs)} small shapes")
    return found[0][0], found[0][1], columns * rows


def main():
    arguments = sys.argv[1:]
    needed = None
    if arguments[:1] == ["--needed"]:
        with open(arguments[1]) as table:
            needed = {tuple(int(value) for value in line.split()[:2]) for line in list(table)[1:]}
        arguments = arguments[2:]
    die = die_of(arguments[0])
    covered = set()
    total = None
    for folder in map(Path, arguments[1:]):
        report = json.loads((folder / "report.json").read_text())
        check = report["checks"].get("drc")
        if check is None or check["status"] != "pass":
            sys.exit(f"{folder}: no passed drc check in report.json")
        files = sorted((folder / "drc").glob("window*.gds"))
        windows = set()
        for gds in files:
            column, row, total = window_of(gds, die)
            windows.add((column, row))
        if len(windows) != len(files):
            sys.exit(f"{folder}: {len(files)} window files fell on {len(windows)} places")
        judged = report["figures"].get("drc_violations")
        stock = report["figures"].get("drc_stock_markers")
        print(f"{folder.name}: {len(windows)} windows, {len(windows - covered)} new, "
              f"{judged} markers judged, {stock} stock markers")
        covered |= windows
    print(f"covered: {len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f}%)")
    if needed is not None:
        left = sorted(needed - covered)
        print(f"needed windows covered: {len(needed) - len(left)} of {len(needed)}")
        for column, row in left:
            print(f"not covered: column {column}, row {row}")


main()
