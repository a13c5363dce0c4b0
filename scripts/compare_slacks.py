#!/usr/bin/env python3
"""Compare per-port slack tables written by scripts/port_slacks.tcl."""

import argparse
import math
import re
import sys

GROUPS = [
    ("resets", ("rst_n", "reg_rst_n")),
    ("edge_*", ("edge_",)),
    ("load_*", ("load_",)),
    ("result_*", ("result_",)),
    ("reg_*", ("reg_",)),
    ("scan_*", ("scan_",)),
]

PARTITION_GROUPS = [
    ("rst_n", ("rst_n",)),
    ("gather_req_*", ("gather_req_",)),
    ("gather_rsp_*", ("gather_rsp_",)),
    ("dsp_*", ("dsp_",)),
    ("out_*", ("out_",)),
    ("wr_*", ("wr_",)),
    ("scan_*", ("scan_",)),
]


class Unmeasured(Exception):
    pass


def read_table(path, with_bounds=False):
    table = {}
    bounds = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unmeasured(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 6 and words[0] == "bound":
                try:
                    bounds[words[1]] = (int(words[2]), float(words[3]), words[4], float(words[5]))
                except ValueError:
                    raise Unmeasured(f"{path} line {number} has no margin: {line.strip()}")
                continue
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
    if with_bounds:
        return table, bounds
    if bounds:
        raise Unmeasured(f"{path} has bound rows where none were asked for")
    return table


def view_arcs(path, port):
    """Timing groups on the port's pin and arcs elsewhere that start at it."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unmeasured(f"cannot read {path}: {error.strerror}")
    found = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(port), text)
    if not found:
        raise Unmeasured(f"{path} has no pin {port}")
    depth, end = 1, found.end()
    while depth and end < len(text):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    own = len(re.findall(r"\btiming\s*\(", text[found.end():end]))
    related = len(re.findall(r'\brelated_pin\s*:\s*"?%s"?\s*;' % re.escape(port), text))
    return own + related


def group_of(port, groups=GROUPS):
    for name, prefixes in groups:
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
    unbounded = []
    bounds = {}
    ordinary = {}
    for corner, view_file, flat_file, library in args.corner:
        view_table = read_table(view_file)
        flat_table, flat_bounds = read_table(flat_file, with_bounds=True)
        ports = [port for port in flat_table if port != "-"]
        if set(ports) != set(port for port in view_table if port != "-"):
            raise Unmeasured(f"{corner}: view and flat list other ports")
        for port in args.asynchronous:
            if port not in flat_table:
                raise Unmeasured(f"{corner}: no asynchronous port {port}")
            arcs = view_arcs(library, port)
            if arcs:
                unbounded.append(f"{corner} {port}: the view has {arcs} timing arcs on the asynchronous pin")
            if not all(math.isinf(slack) for slack in view_table[port][1:]):
                unbounded.append(f"{corner} {port}: the view times the asynchronous pin")
            if port in flat_bounds:
                bounds[(port, corner)] = flat_bounds[port]
                if flat_bounds[port][1] < 0:
                    unbounded.append(f"{corner} {port}: flat timing misses the maximum delay by {-flat_bounds[port][1]:.1f} ps")
            elif args.bounds:
                raise Unmeasured(f"{corner}: flat timing has no maximum delay from {port}")
            else:
                # a mode without the bound times the pin as an ordinary input, from the tester's budget
                ordinary[(port, corner)] = flat_table[port][1:]
        for port in ports:
            if port in args.asynchronous:
                continue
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

    corners = [corner for corner, _, _, _ in args.corner]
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
    if args.asynchronous:
        mode = f", {args.mode} mode" if args.mode else ""
        lines += [f".. list-table:: Maximum delay from each asynchronous pin to its synchronizers in flat timing{mode}, ps",
                  "   :header-rows: 1", ""]
        header = ["Pin", "Synchronizers"]
        for corner in corners:
            header += [f"{corner} margin, ps", f"{corner} from the pin, ps"]
        body = []
        for port in args.asynchronous:
            row = [port, "-"]
            summary = []
            for corner in corners:
                bound = bounds.get((port, corner))
                if bound is None:
                    text = ", ".join("not timed" if math.isinf(slack) else f"{slack:+.1f}" for slack in ordinary[(port, corner)])
                    row += [f"{text} as an ordinary input (setup, hold)", "-"]
                    summary.append(f"{corner} {text} ps as an ordinary input (setup, hold)")
                    continue
                row[1] = str(bound[0])
                row += [f"{bound[1]:+.1f}", f"{bound[3]:.1f}"]
                summary.append(f"{corner} {bound[1]:+.1f} ps ({bound[3]:.1f} ps from the pin to {bound[2]})")
            body.append(row)
            print(f"VIEW_CHECK {args.label}asynchronous {port}: {' '.join(summary)}")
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
    for line in unbounded:
        print(f"VIEW_CHECK asynchronous: {line}")
    if failed or unbounded:
        print(f"VIEW_CHECK FAIL: {len(failed)} checks read more than {bar} ps optimistic in the view, "
              f"{len(unbounded)} faults on the asynchronous pins")
        return False
    print(f"VIEW_CHECK PASS: no check reads more than {bar} ps optimistic in the view, "
          f"and the view has no arc on {', '.join(args.asynchronous) or 'no asynchronous pin'}")
    return True


def read_pins(path, instances):
    pins = {}
    clocks = set()
    try:
        handle = open(path)
    except OSError as error:
        raise Unmeasured(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 3 and words[0] == "clock":
                clocks.add(words[1])
                continue
            if len(words) != 5 or words[0] != "pin" or words[2] not in ("input", "output"):
                raise Unmeasured(f"{path} line {number} is not a pin row: {line.strip()}")
            try:
                slacks = [math.inf if word == "INF" else float(word) for word in words[3:]]
            except ValueError:
                raise Unmeasured(f"{path} line {number} has no slack: {line.strip()}")
            pins[words[1]] = (words[2], slacks[0], slacks[1])
    for instance in instances:
        if not any(pin.startswith(instance + "/") for pin in pins):
            raise Unmeasured(f"{path} has no pins of {instance}")
    wanted = tuple(instance + "/" for instance in instances)
    return ({pin: row for pin, row in pins.items() if pin.startswith(wanted)},
            {pin for pin in clocks if pin.startswith(wanted)})


def list_table(title, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    return lines


def partition(args):
    bar = args.bar
    rows = {}
    worst = {}
    failed = []
    clock_pins = set()
    for corner, view_file, flat_file in args.corner:
        view_pins, view_clocks = read_pins(view_file, args.instances)
        flat_pins, flat_clocks = read_pins(flat_file, args.instances)
        if view_clocks != flat_clocks:
            raise Unmeasured(f"{corner}: the clocks reach other pins in the view ({sorted(view_clocks ^ flat_clocks)[:5]})")
        if set(view_pins) != set(flat_pins):
            raise Unmeasured(f"{corner}: view and flat list other pins: {sorted(set(view_pins) ^ set(flat_pins))[:5]}")
        clock_pins |= flat_clocks
        for pin in sorted(flat_pins):
            direction = flat_pins[pin][0]
            if view_pins[pin][0] != direction:
                raise Unmeasured(f"{corner} {pin} is an {direction} in flat timing and an {view_pins[pin][0]} in the view")
            group = group_of(pin.split("/", 1)[1], PARTITION_GROUPS)
            if group is None:
                raise Unmeasured(f"{pin} belongs to no pin group")
            checks = ("clock to output, late", "clock to output, early") if direction == "output" else ("setup", "hold")
            for index, check in zip((1, 2), checks):
                flat, seen = flat_pins[pin][index], view_pins[pin][index]
                slot = rows.setdefault((group, check), {}).setdefault(corner, {"largest": None, "pin": "-"})
                if math.isinf(flat) and math.isinf(seen):
                    continue
                if math.isinf(seen):
                    failed.append(f"{corner} {pin} {check}: the view has no check where flat timing has {flat:.1f} ps")
                    continue
                if math.isinf(flat):
                    slot["view only"] = True
                    continue
                difference = seen - flat
                if slot["largest"] is None or difference > slot["largest"]:
                    slot["largest"] = difference
                    slot["pin"] = pin
                if corner not in worst or difference > worst[corner][0]:
                    worst[corner] = (difference, pin, check)
                if difference > bar:
                    failed.append(f"{corner} {pin} {check}: view {seen:.1f} ps against flat {flat:.1f} ps")

    corners = [corner for corner, _, _ in args.corner]
    order = [name for name, _ in PARTITION_GROUPS]
    header = ["Pins", "Check"]
    for corner in corners:
        header += [f"{corner} largest, ps", f"{corner} pin"]
    body = []
    for key in sorted(rows, key=lambda key: (order.index(key[0]), key[1])):
        row = [key[0], key[1]]
        summary = []
        for corner in corners:
            slot = rows[key].get(corner)
            if slot is None or slot["largest"] is None:
                text = "timed in the view only" if slot and slot.get("view only") else "no timed path"
                row += [text, "-"]
                summary.append(f"{corner} {text}")
            else:
                row += [f"{slot['largest']:+.1f}", slot["pin"]]
                summary.append(f"{corner} {slot['largest']:+.1f} ps ({slot['pin']})")
        body.append(row)
        print(f"VIEW_CHECK {args.label}{key[0]} {key[1]}: {' '.join(summary)}")
    row = ["every pin", "worst"]
    for corner in corners:
        if corner in worst:
            row += [f"{worst[corner][0]:+.1f}", f"{worst[corner][1]} {worst[corner][2]}"]
        else:
            row += ["no timed path", "-"]
    body.append(row)
    print(f"VIEW_CHECK {args.label}worst pin: " + " ".join(
        f"{corner} {worst[corner][0]:+.1f} ps ({worst[corner][1]} {worst[corner][2]})" if corner in worst else f"{corner} no timed path"
        for corner in corners))
    print(f"VIEW_CHECK {args.label}clock pins, listed only: {' '.join(sorted(clock_pins)) or 'none'}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(list_table(args.title, header, body)))
    if args.record_only:
        return True
    for line in failed[:10]:
        print(f"VIEW_CHECK optimistic: {line}")
    if failed:
        print(f"VIEW_CHECK FAIL: {args.label}{len(failed)} checks on the pins of {' '.join(args.instances)} "
              f"read more than {bar} ps optimistic or untimed in the view")
        return False
    print(f"VIEW_CHECK PASS: {args.label}no check on the pins of {' '.join(args.instances)} reads more than {bar} ps optimistic in the view")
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
    against.add_argument("--corner", nargs=4, action="append", required=True, metavar=("NAME", "VIEW", "FLAT", "LIBERTY"))
    against.add_argument("--asynchronous", nargs="*", default=[], help="pins that the view must not time")
    against.add_argument("--bounds", action="store_true", help="flat timing must bound every asynchronous pin")
    against.add_argument("--mode", default="")
    against.add_argument("--bar", type=float, required=True)
    against.add_argument("--title", required=True)
    against.add_argument("--output", required=True)
    against.add_argument("--label", default="")
    against.add_argument("--record-only", action="store_true", help="print and write the table without judging")
    inside = commands.add_parser("partition", help="a partition's view inside the top against flat timing, per pin group")
    inside.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "VIEW", "FLAT"))
    inside.add_argument("--instances", nargs="+", required=True)
    inside.add_argument("--bar", type=float, required=True)
    inside.add_argument("--title", required=True)
    inside.add_argument("--output", required=True)
    inside.add_argument("--label", default="")
    inside.add_argument("--record-only", action="store_true", help="print and write the table without judging")
    args = parser.parse_args()
    try:
        passed = {"equal": equal, "view": view, "partition": partition}[args.command](args)
    except Unmeasured as error:
        prefix = "HANDOFF_SDC" if args.command == "equal" else "VIEW_CHECK"
        print(f"{prefix} FAIL: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
