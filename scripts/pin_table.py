#!/usr/bin/env python3
import argparse
import collections
import hashlib
import re
import sys

# Both grades' tops name their design esu_top, so the released layout is known by its checksum alone:
# release 1.3.1's final DEF of the base grade's top, rebuilt byte for byte in release 1.4.
RELEASED_SHA256 = "3ca6e75a426c0d4cf4208a948df57b1c9f9601a6b8d9c87fc974ae8f77beafcd"
RELEASE = "1.3.1"
DEFAULT_TABLE = "constraints/esu_top.pins.csv"
COLUMNS = ["kind", "name", "net", "side", "layer", "x0", "y0", "x1", "y1"]


class LayoutError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def transform(orient, x, y, rect):
    """A pin's rectangle, given relative to its location, placed by location and orientation."""
    x0, y0, x1, y1 = rect
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "S":
        box = (-x1, -y1, -x0, -y0)
    elif orient == "FN":
        box = (-x1, y0, -x0, y1)
    elif orient == "FS":
        box = (x0, -y1, x1, -y0)
    else:
        raise LayoutError(f"pin orientation {orient} is not handled")
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def read_layout(path):
    """Die box, units per um and pins of a DEF, each pin as (kind, name, net, layer, box) in DEF units."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    start = re.search(r"^PINS (\d+) ;", text, re.M)
    if not units or not die or not start:
        raise LayoutError(f"{path}: no UNITS, DIEAREA or PINS section")
    end = text.find("\nEND PINS", start.end())
    if end < 0:
        raise LayoutError(f"{path}: the PINS section does not end")
    dbu = int(units.group(1))
    die = tuple(int(value) for value in die.groups())
    pins = []
    declared = int(start.group(1))
    count = 0
    current = None
    rects = []

    def finish(location):
        nonlocal rects
        if current is None:
            raise LayoutError(f"{path}: a placement outside a pin")
        x, y, orient = location
        for layer, rect in rects:
            pins.append((current["kind"], current["name"], current["net"], layer, transform(orient, x, y, rect)))
        if not rects:
            raise LayoutError(f"{path}: pin {current['name']} has a placement without a rectangle")
        rects = []

    for number, line in enumerate(text[start.end():end].split("\n"), start=1):
        line = line.strip()
        if not line:
            continue
        head = re.match(r"^- (\S+) \+ NET (\S+)( \+ SPECIAL)? \+ DIRECTION \w+ \+ USE (\w+)( ;)?$", line)
        if head:
            if current is not None and rects:
                raise LayoutError(f"{path}: pin {current['name']} has a rectangle without a placement")
            use = head.group(4)
            current = {"name": head.group(1), "net": head.group(2),
                       "kind": "supply" if use in ("POWER", "GROUND") else "signal"}
            count += 1
            if head.group(5):
                raise LayoutError(f"{path}: pin {head.group(1)} is not placed")
            continue
        if line == "+ PORT":
            if rects:
                raise LayoutError(f"{path}: pin {current['name']} has a rectangle without a placement")
            continue
        layer = re.match(r"^\+ LAYER (\S+)( \+ (MASK|SPACING|DESIGNRULEWIDTH) \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", line)
        if layer:
            rects.append((layer.group(1), tuple(int(layer.group(index)) for index in range(4, 8))))
            continue
        placed = re.match(r"^\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)( ;)?$", line)
        if placed:
            finish((int(placed.group(2)), int(placed.group(3)), placed.group(4)))
            continue
        raise LayoutError(f"{path}: line {number} of the PINS section is not understood: {line}")
    if rects:
        raise LayoutError(f"{path}: pin {current['name']} has a rectangle without a placement")
    if count != declared:
        raise LayoutError(f"{path}: PINS declares {declared} pins and holds {count}")
    return die, dbu, pins


def side(die, box):
    x0, y0, x1, y1 = die
    sides = [name for name, touches in (("west", box[0] <= x0), ("east", box[2] >= x1),
                                        ("south", box[1] <= y0), ("north", box[3] >= y1)) if touches]
    return "+".join(sides) if sides else "inside"


def um(value, dbu):
    return f"{value / dbu:.3f}"


def rows_of(die, dbu, pins):
    rows = []
    for kind, name, net, layer, box in pins:
        rows.append({"kind": kind, "name": name, "net": net, "side": side(die, box) if kind == "signal" else "",
                     "layer": layer, "x0": um(box[0], dbu), "y0": um(box[1], dbu),
                     "x1": um(box[2], dbu), "y1": um(box[3], dbu)})
    rows.sort(key=lambda row: (row["kind"] != "signal", row["name"], row["layer"], float(row["x0"]), float(row["y0"])))
    return rows


def generate(arguments):
    digest = sha256(arguments.def_file)
    if digest != RELEASED_SHA256:
        print(f"REFUSED {arguments.def_file}: SHA-256 {digest} is not that of release {RELEASE}'s base top "
              f"layout ({RELEASED_SHA256})")
        return 1
    die, dbu, pins = read_layout(arguments.def_file)
    rows = rows_of(die, dbu, pins)
    with open(arguments.out, "w") as handle:
        handle.write(f"# Pin table of the top (esu_top), generated by scripts/pin_table.py generate; do not edit.\n")
        handle.write(f"# Source: the base grade's final layout of release {RELEASE}, DEF SHA-256 {RELEASED_SHA256}.\n")
        handle.write("# Every signal and clock pin (kind signal: name, side, layer, rectangle) and every supply strap\n")
        handle.write("# shown as a pin (kind supply: net, layer, rectangle). Rectangles in um, from the die's origin.\n")
        handle.write(f"# die {um(die[0], dbu)} {um(die[1], dbu)} {um(die[2], dbu)} {um(die[3], dbu)}\n")
        handle.write(",".join(COLUMNS) + "\n")
        for row in rows:
            handle.write(",".join(row[column] for column in COLUMNS) + "\n")
    signals = sum(row["kind"] == "signal" for row in rows)
    print(f"pin table: {signals} signal pins and {len(rows) - signals} supply straps written to {arguments.out}")
    return 0


def read_table(path):
    die = None
    rows = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    header = None
    for number, line in enumerate(lines, start=1):
        if not line:
            continue
        if line.startswith("#"):
            match = re.match(r"^# die (\S+) (\S+) (\S+) (\S+)$", line)
            if match:
                die = tuple(match.groups())
            continue
        fields = line.split(",")
        if header is None:
            if fields != COLUMNS:
                raise LayoutError(f"{path}: line {number}: expected the header {','.join(COLUMNS)}")
            header = fields
            continue
        if len(fields) != len(COLUMNS) or fields[0] not in ("signal", "supply"):
            raise LayoutError(f"{path}: line {number} is not understood: {line}")
        rows.append(dict(zip(COLUMNS, fields)))
    if die is None or header is None or not rows:
        raise LayoutError(f"{path}: no die line, header or rows")
    return die, rows


def key(row):
    # A signal pin is held by its name alone, because an output port can sit on an internal net until
    # the final netlist renames it (scan_out[29] to scan_out[34] of the placed top).
    net = row["net"] if row["kind"] == "supply" else ""
    return (row["kind"], row["name"], net, row["layer"], row["x0"], row["y0"], row["x1"], row["y1"])


def check(arguments):
    die_table, table = read_table(arguments.table)
    die, dbu, pins = read_layout(arguments.def_file)
    rows = rows_of(die, dbu, pins)
    failures = []
    die_layout = tuple(um(value, dbu) for value in die)
    if die_layout != die_table:
        failures.append(f"die {' '.join(die_layout)} against the table's {' '.join(die_table)}")
    wanted = collections.Counter(key(row) for row in table)
    found = collections.Counter(key(row) for row in rows)
    missing = sorted((wanted - found).elements())
    extra = sorted((found - wanted).elements())

    # a signal pin missing from its place and found at another is reported once
    for item in list(extra):
        was = next((old for old in missing if item[0] == old[0] == "signal" and old[1] == item[1]), None)
        if was:
            what = "on another layer" if was[3] != item[3] else "moved"
            failures.append(f"{what}: {describe(item)}, the table has {describe(was)}")
            missing.remove(was)
            extra.remove(item)
    failures += ["missing " + describe(item) for item in missing]
    failures += ["extra " + describe(item) for item in extra]
    signals = sum(row["kind"] == "signal" for row in rows)
    supplies = len(rows) - signals
    for failure in failures[:40]:
        print(f"FAIL pin-table  {failure}")
    if len(failures) > 40:
        print(f"FAIL pin-table  ... and {len(failures) - 40} more")
    if failures:
        print(f"PINS {arguments.def_file} FAIL: {len(failures)} differences from {arguments.table}")
        return 1
    print(f"PINS {arguments.def_file} PASS: {signals} signal pins and {supplies} supply straps equal {arguments.table}")
    return 0


def describe(item):
    kind, name, net, layer, x0, y0, x1, y1 = item
    label = f"pin {name}" if kind == "signal" else f"strap of {net}"
    return f"{label} on {layer} at ({x0}, {y0}) to ({x1}, {y1})"


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def compare(arguments):
    die_a, dbu_a, pins_a = read_layout(arguments.base)
    die_b, dbu_b, pins_b = read_layout(arguments.other)
    if dbu_a != dbu_b or die_a != die_b:
        raise LayoutError("the two layouts have different units or dies")
    dbu = dbu_a
    base = {(name, layer): box for kind, name, net, layer, box in pins_a if kind == "signal"}
    other = {(name, layer): box for kind, name, net, layer, box in pins_b if kind == "signal"}
    base_names = {name: (layer, box) for name, layer in base for box in [base[(name, layer)]]}
    other_names = {name: (layer, box) for name, layer in other for box in [other[(name, layer)]]}
    if set(base_names) != set(other_names):
        print(f"pins only in the base: {sorted(set(base_names) - set(other_names))}")
        print(f"pins only in the other: {sorted(set(other_names) - set(base_names))}")
    groups = collections.OrderedDict()
    scan = []
    for name in sorted(base_names, key=lambda n: (group_of(n), n)):
        if name not in other_names:
            continue
        layer_a, box_a = base_names[name]
        layer_b, box_b = other_names[name]
        (xa, ya), (xb, yb) = centre(box_a), centre(box_b)
        move = (abs(xa - xb) + abs(ya - yb)) / dbu
        item = (move, name, side(die_a, box_a), side(die_b, box_b), layer_a, layer_b, xa / dbu, ya / dbu, xb / dbu, yb / dbu)
        groups.setdefault(group_of(name), []).append(item)
        if name.startswith(("scan_in", "scan_out")):
            scan.append(item)
    print(f"pin-by-pin comparison: base {arguments.base}, other {arguments.other}; moves of pin centres in um")
    print(f"{'group':<20} {'pins':>5} {'moved':>6} {'largest':>9}  pin, from (x, y) to (x, y)")
    for group, items in groups.items():
        largest = max(items)
        moved = sum(item[0] > 0 for item in items)
        print(f"{group:<20} {len(items):>5} {moved:>6} {largest[0]:>9.3f}  {largest[1]}, ({largest[6]:.3f}, {largest[7]:.3f}) "
              f"{largest[2]} {largest[4]} to ({largest[8]:.3f}, {largest[9]:.3f}) {largest[3]} {largest[5]}")
    print("scan ports that moved:")
    for item in sorted(scan, key=lambda item: item[1]):
        if item[0] > 0:
            print(f"  {item[1]:<16} {item[0]:>9.3f}  ({item[6]:.3f}, {item[7]:.3f}) {item[2]} to ({item[8]:.3f}, {item[9]:.3f}) {item[3]}")
    supplies_a = sorted((net, layer, box) for kind, name, net, layer, box in pins_a if kind == "supply")
    supplies_b = sorted((net, layer, box) for kind, name, net, layer, box in pins_b if kind == "supply")
    print(f"supply straps: {len(supplies_a)} and {len(supplies_b)}, {'equal' if supplies_a == supplies_b else 'different'}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="the top's pin table: generate, check a layout against it, compare two layouts")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("generate")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--out", default=DEFAULT_TABLE)
    command = commands.add_parser("check")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--table", default=DEFAULT_TABLE)
    command = commands.add_parser("compare")
    command.add_argument("--base", required=True)
    command.add_argument("--other", required=True)
    arguments = parser.parse_args()
    try:
        return {"generate": generate, "check": check, "compare": compare}[arguments.command](arguments)
    except (LayoutError, OSError) as error:
        print(f"FAIL {arguments.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
