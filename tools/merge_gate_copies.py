#!/usr/bin/env python3
import gzip
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
COPY = re.compile(r"^(.*)_column(\d+)$")
MAX_INPUTS = 22


def fail(message):
    print(f"merge_gate_copies: {message}", file=sys.stderr)
    sys.exit(1)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            for line in lib:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", line)
                if found:
                    cell = cells.setdefault(found.group(1), {"pins": {}, "gate": False, "state": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*bus\s*\(", line):
                    pin = None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", line)
                if found:
                    pin = cell["pins"].setdefault(found.group(1), {"direction": None, "function": None})
                    continue
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell["gate"] = True
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                    cell["state"] = True
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and pin is not None:
                    pin["direction"] = found.group(1)
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and pin is not None:
                    pin["function"] = found.group(1)
    return cells


# liberty function text to a value over bit-parallel truth tables
def evaluate(function, values, mask):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", function)
    position = 0

    def operand():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            value = operand() ^ mask
        elif token == "(":
            value = expression()
            position += 1
        elif token in ("0", "1"):
            value = mask if token == "1" else 0
        else:
            value = values[token]
        while position < len(tokens) and tokens[position] == "'":
            value ^= mask
            position += 1
        return value

    def product():
        nonlocal position
        value = operand()
        while position < len(tokens) and tokens[position] not in ("+", "|", "^", ")"):
            if tokens[position] in ("*", "&"):
                position += 1
            value &= operand()
        return value

    def expression():
        nonlocal position
        value = product()
        while position < len(tokens) and tokens[position] in ("+", "|", "^"):
            operator = tokens[position]
            position += 1
            other = product()
            value = value | other if operator in ("+", "|") else value ^ other
        return value

    return expression()


def net_key(tokens):
    return "".join(text for text, _, _ in tokens)


def parse(text):
    tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(text)]
    statements, current = [], []
    for token in tokens:
        current.append(token)
        if token[0] in (";", "endmodule"):
            statements.append(current)
            current = []
    return statements


def connections(statement):
    pins, index = {}, 0
    while index < len(statement):
        if statement[index][0] == "." and index + 2 < len(statement) and statement[index + 2][0] == "(":
            depth, start = 0, index + 3
            end = start
            while end < len(statement):
                if statement[end][0] == "(":
                    depth += 1
                elif statement[end][0] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[statement[index + 1][0]] = (start, end)
            index = end
        index += 1
    return pins


def main():
    sys.setrecursionlimit(1000000)
    if len(sys.argv) < 4:
        fail("usage: merge_gate_copies.py NETLIST OUT LIBERTY...")
    source_path, out_path, lib_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    cells = read_liberty(lib_paths)
    text = open(source_path).read()
    statements = parse(text)

    # instances, drivers and ports
    instances, drivers, ports = {}, {}, set()
    for number, statement in enumerate(statements):
        words = [token[0] for token in statement]
        if words[0] in ("input", "output", "inout"):
            ports.update(word for word in words[1:] if word not in (",", ";", "[", "]", ":") and not word.isdigit())
            continue
        if words[0] == "assign":
            equal = words.index("=")
            drivers[net_key(statement[1:equal])] = ("assign", net_key(statement[equal + 1:-1]))
            continue
        if words[0] not in cells or len(statement) < 3:
            continue
        name = words[1]
        pins = connections(statement)
        nets = {pin: net_key(statement[start:end]) for pin, (start, end) in pins.items()}
        instances[name] = {"cell": words[0], "nets": nets, "spans": pins, "statement": number}
        for pin, net in nets.items():
            if cells[words[0]]["pins"].get(pin, {}).get("direction") == "output" and net:
                if net in drivers:
                    fail(f"net {net} has several drivers")
                drivers[net] = ("cell", name, pin)

    def combinational(name):
        cell = cells[instances[name]["cell"]]
        return not cell["state"] and all(info["function"] for info in cell["pins"].values()
                                         if info["direction"] == "output")

    # A cone ends at ports, constants, the outputs of registers, latches and macros, and the nets that both
    # cones share. Each end is a free input, so the comparison can fail on equal cones but never pass
    # unequal ones.
    def cone(net, inputs, order, seen, shared=frozenset()):
        if net in seen:
            return
        seen.add(net)
        driver = drivers.get(net)
        if net in shared:
            inputs.append(net)
        elif re.fullmatch(r"1'b[01]", net):
            order.append(net)
        elif driver and driver[0] == "assign":
            cone(driver[1], inputs, order, seen, shared)
            order.append(net)
        elif driver and combinational(driver[1]):
            instance = instances[driver[1]]
            for pin, value in instance["nets"].items():
                if cells[instance["cell"]]["pins"].get(pin, {}).get("direction") == "input":
                    cone(value, inputs, order, seen, shared)
            order.append(net)
        else:
            inputs.append(net)

    def driver_inputs(driver):
        if driver[0] == "assign":
            return [driver[1]]
        instance = instances[driver[1]]
        return [value for pin, value in instance["nets"].items()
                if cells[instance["cell"]]["pins"].get(pin, {}).get("direction") == "input"]

    def same_function(first, second):
        if first == second:
            return True, 0
        reach = []
        for net in (first, second):
            inputs, order, seen = [], [], set()
            cone(net, inputs, order, seen)
            reach.append(seen)
        shared = (reach[0] & reach[1]) - {first, second}
        inputs, order, seen = [], [], set()
        cone(first, inputs, order, seen, shared)
        cone(second, inputs, order, seen, shared)
        if len(inputs) > MAX_INPUTS:
            fail(f"the cones of {first} and {second} read {len(inputs)} inputs, over {MAX_INPUTS}")
        width = 1 << len(inputs)
        mask = (1 << width) - 1
        values = {}
        for index, net in enumerate(inputs):
            pattern, length = ((1 << (1 << index)) - 1) << (1 << index), 2 << index
            while length < width:
                pattern |= pattern << length
                length *= 2
            values[net] = pattern & mask
        for net in order:
            driver = drivers.get(net)
            if driver and any(value not in values for value in driver_inputs(driver)):
                fail(f"a loop of gates runs through {net}")
            if re.fullmatch(r"1'b[01]", net):
                values[net] = mask if net.endswith("1") else 0
            elif driver[0] == "assign":
                values[net] = values[driver[1]]
            else:
                instance = instances[driver[1]]
                cell = cells[instance["cell"]]
                pins = {pin: values[value] for pin, value in instance["nets"].items()
                        if cell["pins"].get(pin, {}).get("direction") == "input"}
                values[net] = evaluate(cell["pins"][driver[2]]["function"], pins, mask)
        return values[first] == values[second], len(inputs)

    def pin_kinds(cell):
        return sorted((pin, info.get("direction"), info.get("function")) for pin, info in cell["pins"].items())

    def source_of(name):
        found = COPY.match(name.lstrip("\\"))
        return found and ("\\" if name.startswith("\\") else "") + found.group(1)

    # copies and their sources
    merges = []
    for name, copy in sorted(instances.items()):
        source_name = source_of(name)
        if not source_name or not cells[copy["cell"]]["gate"]:
            continue
        source = instances.get(source_name)
        if source is None:
            fail(f"{name} has no source gate {source_name}")
        if source_of(source_name) in instances:
            fail(f"{name} is a copy of the copy {source_name}")
        # Repair after the tree may size a copy apart from its source: the two must then have the same
        # pins with the same directions and functions, and differ only in drive.
        if source["cell"] != copy["cell"] and pin_kinds(cells[source["cell"]]) != pin_kinds(cells[copy["cell"]]):
            fail(f"{name} is a {copy['cell']}, its source {source_name} a {source['cell']}, with other pins")
        cell = cells[copy["cell"]]
        inputs = sorted(pin for pin, info in cell["pins"].items() if info["direction"] == "input")
        output = next(pin for pin, info in cell["pins"].items() if info["direction"] == "output")
        checked = []
        for pin in inputs:
            copy_net, source_net = copy["nets"].get(pin, ""), source["nets"].get(pin, "")
            if not copy_net or not source_net:
                fail(f"{name} or {source_name} leaves {pin} open")
            same, width = same_function(copy_net, source_net)
            if not same:
                fail(f"{name} pin {pin} ({copy_net}) differs from {source_name} pin {pin} ({source_net})")
            checked.append(f"{pin} {width}")
        gated, source_gated = copy["nets"].get(output, ""), source["nets"].get(output, "")
        if not gated or not source_gated or gated in ports or source_gated in ports:
            fail(f"{name} or {source_name} has no gated net of its own")
        start, end = source["spans"][output]
        tokens = statements[source["statement"]]
        merges.append((name, source_name, gated, text[tokens[start][1]:tokens[end - 1][2]], ", ".join(checked)))

    # loads move to the source's gated clock, the copy and its net go
    target = {gated: source_text for _, _, gated, source_text, _ in merges}
    for driver in drivers.values():
        if driver[0] == "assign" and driver[1] in target:
            fail(f"{driver[1]} is read by an assign")
    removed = {instances[name]["statement"] for name, _, _, _, _ in merges}
    edits = []
    for number, statement in enumerate(statements):
        words = [token[0] for token in statement]
        if number in removed or (words[0] == "wire" and len(words) == 3 and words[1] in target):
            edits.append((statement[0][1], statement[-1][2], ""))
            continue
        if words[0] not in cells:
            continue
        for start, end in connections(statement).values():
            net = net_key(statement[start:end])
            if net in target:
                edits.append((statement[start][1], statement[end - 1][2], target[net] + " "))
    moved = sum(1 for _, _, replacement in edits if replacement)

    pieces, last = [], 0
    for start, end, replacement in sorted(edits):
        pieces.append(text[last:start])
        pieces.append(replacement)
        last = end
    pieces.append(text[last:])
    with open(out_path, "w") as out:
        out.write("".join(pieces))

    for name, source_name, _, _, checked in merges:
        print(f"merged {name} into {source_name}, inputs of the cones compared: {checked}")
    print(f"merge_gate_copies: clock gate copies merged into their sources: {len(merges)}, loads moved: {moved}")


if __name__ == "__main__":
    main()
