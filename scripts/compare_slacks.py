#!/usr/bin/env python3
"""Compare per-port slack tables written by scripts/port_slacks.tcl."""

import argparse
import math
import sys

GROUPS = [
    ("resets", ("rst_n", "reg_rst_n")),
    ("edge_*", ("edge_",)),
    ("load_*", ("load_",)),
    ("result_*", ("result_",)),
    ("reg_*", ("reg_",)),
    ("scan_*", ("scan_",)),
]


class Unmeasured(Exception):
    pass


def read_table(path):
    table = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unmeasured(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 5 or words[0] not in ("port", "overall"):
                raise Unmeasured(f"{path} line {number} is not a slack row: {line.strip()}")
            slacks = []
            for word in words[3:]:
                if word == "INF":
                    slacks.append(math.inf)
                    continue
                try:
                    slacks.append(float(word))
                except ValueError:
                    raise Unmeasured(f"{path} line {number} has no slack: {line.strip()}")
            table[words[1]] = (words[2], slacks[0], slacks[1])
    if "-" not in table or len(table) < 2:
        raise Unmeasured(f"{path} has no port rows or no overall row")
    return table


def group_of(port):
    for name, prefixes in GROUPS:
        if port in prefixes or any(port.startswith(prefix) for prefix in prefixes if prefix.endswith("_")):
            return name
    return None


def equal(args):
    first = read_table(args.first)
    second = read_table(args.second)
    if set(first) != set(second):
        raise Unmeasured(f"the tables list other ports: {sorted(set(first) ^ set(second))[:5]}")
    largest = (0.0, "-", "-")
    for port in first:
        for index, check in ((1, "setup"), (2, "hold")):
            a, b = first[port][index], second[port][index]
            if math.isinf(a) or math.isinf(b):
                if a != b:
                    raise Unmeasured(f"{port} {check} is timed on one side only ({a} against {b})")
                continue
            difference = abs(a - b)
            if difference > largest[0]:
                largest = (difference, port if port != "-" else "overall", check)
    print(f"{args.label}: largest slack difference {largest[0]:.4f} ps ({largest[1]} {largest[2]})")
    return largest[0] <= args.tolerance


def view(args):
    bar = args.bar
    rows = {}
    failed = []
    for corner, view_file, flat_file in args.corner:
        view_table = read_table(view_file)
        flat_table = read_table(flat_file)
        ports = [port for port in flat_table if port != "-"]
        if set(ports) != set(port for port in view_table if port != "-"):
            raise Unmeasured(f"{corner}: view and flat list other ports")
        for port in ports:
            direction = flat_table[port][0]
            group = group_of(port)
            if group is None:
                raise Unmeasured(f"{port} belongs to no port group")
            checks = ("clock to output, late", "clock to output, early") if direction == "output" else ("setup", "hold")
            for index, check in zip((1, 2), checks):
                flat, seen = flat_table[port][index], view_table[port][index]
                key = (group, check)
                entry = rows.setdefault(key, {})
                slot = entry.setdefault(corner, {"largest": None, "port": "-", "ports": 0, "untimed": 0, "view only": 0})
                if math.isinf(flat) and math.isinf(seen):
                    slot["untimed"] += 1
                    continue
                if math.isinf(seen):
                    raise Unmeasured(f"{corner} {port} {check}: the view has no check where flat timing has one")
                if math.isinf(flat):
                    # an exception of the layout, such as a reset's false hold path, that a view cannot hold
                    slot["view only"] += 1
                    continue
                difference = seen - flat
                slot["ports"] += 1
                if slot["largest"] is None or difference > slot["largest"]:
                    slot["largest"] = difference
                    slot["port"] = port
                if difference > bar:
                    failed.append(f"{corner} {port} {check}: view {seen:.1f} ps against flat {flat:.1f} ps")

    corners = [corner for corner, _, _ in args.corner]
    order = [name for name, _ in GROUPS]
    lines = [f".. list-table:: {args.title}", "   :header-rows: 1", ""]
    header = ["Ports", "Check"]
    for corner in corners:
        header += [f"{corner} largest, ps", f"{corner} port"]
    body = []
    for key in sorted(rows, key=lambda key: (order.index(key[0]), key[1])):
        row = [key[0], key[1]]
        for corner in corners:
            slot = rows[key].get(corner)
            if slot is None or slot["largest"] is None:
                row += ["timed in the view only" if slot and slot["view only"] else "no timed path", "-"]
            else:
                row += [f"{slot['largest']:+.1f}", slot["port"]]
        body.append(row)
        summary = " ".join(
            f"{corner} {rows[key][corner]['largest']:+.1f} ps ({rows[key][corner]['port']})"
            if rows[key].get(corner) and rows[key][corner]["largest"] is not None else f"{corner} no timed path"
            for corner in corners)
        print(f"VIEW_CHECK {args.label}{key[0]} {key[1]}: {summary}")
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    for line in failed[:10] if not args.record_only else []:
        print(f"VIEW_CHECK optimistic: {line}")
    if args.record_only:
        return True
    if failed:
        print(f"VIEW_CHECK FAIL: {len(failed)} checks read more than {bar} ps optimistic in the view")
        return False
    print(f"VIEW_CHECK PASS: no check reads more than {bar} ps optimistic in the view")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    same = commands.add_parser("equal", help="two tables of one layout must agree")
    same.add_argument("first")
    same.add_argument("second")
    same.add_argument("--label", required=True)
    same.add_argument("--tolerance", type=float, default=0.1)
    against = commands.add_parser("view", help="a timing view against flat timing, per port group")
    against.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "VIEW", "FLAT"))
    against.add_argument("--bar", type=float, required=True)
    against.add_argument("--title", required=True)
    against.add_argument("--output", required=True)
    against.add_argument("--label", default="")
    against.add_argument("--record-only", action="store_true", help="print and write the table without judging")
    args = parser.parse_args()
    try:
        passed = equal(args) if args.command == "equal" else view(args)
    except Unmeasured as error:
        prefix = "HANDOFF_SDC" if args.command == "equal" else "VIEW_CHECK"
        print(f"{prefix} FAIL: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
