#!/usr/bin/env python3
import re
import sys

limit_pct = 32.0
suffixes = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT"}
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")

if len(sys.argv) != 2:
    sys.exit("usage: check_vt.py NETLIST.v")

try:
    text = open(sys.argv[1]).read()
except OSError as error:
    sys.exit(f"vt: cannot read {sys.argv[1]}: {error}")

# instances: cell name, instance name, open parenthesis
counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
other = 0
for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M):
    cell = match.group(1)
    if cell in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    if physical.match(cell):
        continue
    for suffix, flavour in suffixes.items():
        if cell.endswith(suffix):
            counts[flavour] += 1
            break
    else:
        other += 1

total = sum(counts.values())
if total == 0:
    sys.exit(f"vt: no standard cell found in {sys.argv[1]}")

share = 100.0 * counts["SLVT"] / total
for flavour, count in counts.items():
    print(f"vt: {flavour:5s} {count:7d}  {100.0 * count / total:5.1f} %")
print(f"vt: {other} other instances (macros) not counted")
if share > limit_pct:
    print(f"vt: MISS SLVT is {share:.1f} % of {total} cells, over {limit_pct:g} %")
    sys.exit(1)
print(f"vt: SLVT is {share:.1f} % of {total} cells, within {limit_pct:g} %")
