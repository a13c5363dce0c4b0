#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(SL|L|R))\s+(\S+)\s*\(", re.MULTILINE)
KIT_CELL = re.compile(r"^\s*[A-Za-z][A-Za-z0-9_]*_ASAP7_75t_\w*\s+\S+\s*\(", re.MULTILINE)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    totals = {"SL": 0, "L": 0, "R": 0}
    spares = 0
    for match in INSTANCE.finditer(text):
        if match.group(1).startswith(PHYSICAL):
            continue
        if match.group(3).lstrip("\\").startswith("spare_"):
            spares += 1
            continue
        totals[match.group(2)] += 1
    if sum(totals.values()) == 0:
        sys.exit(f"FAIL no kit cells found in {path}")
    # a kit cell of a flavour outside the three would be left out of the share
    unread = len(KIT_CELL.findall(text)) - len(INSTANCE.findall(text))
    if unread:
        sys.exit(f"FAIL {unread} kit cells of another flavour than SLVT, LVT and RVT in {path}")
    return totals, spares


def flavour_line(level, totals, cells):
    shares = ", ".join(f"{name} {totals[vt]} ({100.0 * totals[vt] / cells:.1f}%)" for vt, name in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")))
    return f"VT     {level:10s} {shares}"


parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=float, default=25.0)
parser.add_argument("--flavours", action="store_true", help="also count LVT and RVT")
parser.add_argument("netlists", nargs="+", help="LEVEL=NETLIST[*COPIES]")
arguments = parser.parse_args()

# per level, then the whole design with each partition counted once a copy
# Spare cells are counted apart from the cells of the design.
overall = {"SL": 0, "L": 0, "R": 0}
overall_spares = 0
failed = False
for entry in arguments.netlists:
    level, _, rest = entry.partition("=")
    path, _, copies = rest.partition("*")
    if not level or not path or not (copies or "1").isdigit():
        sys.exit(f"FAIL cannot read the entry {entry}")
    totals, spares = count(path)
    cells = sum(totals.values())
    share = 100.0 * totals["SL"] / cells
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} {level:10s} SLVT {totals['SL']} of {cells} cells, {share:.1f}%, limit {arguments.limit:.0f}%")
    if arguments.flavours:
        print(flavour_line(level, totals, cells))
    print(f"SPARES {level:10s} {spares} spare cells beside {cells} cells")
    for vt in overall:
        overall[vt] += totals[vt] * int(copies or 1)
    overall_spares += spares * int(copies or 1)

cells = sum(overall.values())
share = 100.0 * overall["SL"] / cells
verdict = "PASS" if share <= arguments.limit else "FAIL"
failed |= verdict == "FAIL"
print(f"{verdict} {'overall':10s} SLVT {overall['SL']} of {cells} cells, {share:.1f}%, limit {arguments.limit:.0f}%")
if arguments.flavours:
    print(flavour_line("overall", overall, cells))
print(f"SPARES {'overall':10s} {overall_spares} spare cells beside {cells} cells")
sys.exit(1 if failed else 0)
