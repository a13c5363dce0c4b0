#!/usr/bin/env python3
# usage: scripts/scan_chain_table.py TOP_NETLIST LANE_NETLIST MEM_NETLIST
import re
import sys

CHAINS = 35
LANE_CHAINS = 6
MEM_CHAINS = 5
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINVDC)\w*_ASAP7_75t_(?:R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(?:R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_(?:R|L|SL)$")
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


class ChainError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").strip()


def bits(low_high, name):
    if not low_high:
        return [name]
    first, last = (int(value) for value in low_high)
    step = -1 if first > last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


class Netlist:
    def __init__(self, path, partitions=None):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise ChainError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        header = re.search(r"\bmodule\s+(\S+)\s*\(", text)
        if not header:
            raise ChainError(f"no module in {path}")
        self.path = path
        self.name = header.group(1)
        self.partitions = partitions or {}
        self.directions = {}
        self.widths = {}
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        body = text[header.end():text.find("endmodule", header.end())]
        statements = [statement.strip() for statement in body.split(";")]

        for statement in statements:
            declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in re.split(r"\s*,\s*", names.strip()):
                    self.widths[plain(name)] = (high, low) if high is not None else None
                    if kind != "wire":
                        for bit in bits((high, low) if high is not None else None, plain(name)):
                            self.directions[bit] = kind

        for statement in statements:
            assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                target, source = (plain(item) for item in assign.groups())
                self.aliases.setdefault(source, set()).add(target)
                self.aliases.setdefault(target, set()).add(source)
                continue
            cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not cell or cell.group(1) in ("module", "input", "output", "inout", "wire"):
                continue
            master, instance, connections = cell.groups()
            instance = plain(instance)
            self.masters[instance] = master
            self.pins[instance] = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections, re.S):
                for pin_bit, wire in self.expand(pin, net):
                    wire = plain(wire)
                    if not wire or re.match(r"\d*'[bh]", wire):
                        continue
                    self.pins[instance][pin_bit] = wire
                    if self.is_output(master, pin_bit, partitions):
                        self.drivers[wire] = (instance, pin_bit)
                    else:
                        self.loads.setdefault(wire, []).append((instance, pin_bit))

    def expand(self, pin, net):
        net = net.strip()
        if net.startswith("{"):
            items = [item.strip() for item in net.strip("{} \n").split(",")]
            wires = []
            for item in items:
                name = plain(item)
                wires += bits(self.widths.get(name), name) if self.widths.get(name) and "[" not in name else [item]
            return [(f"{pin}[{len(wires) - 1 - index}]", wire) for index, wire in enumerate(wires)]
        name = plain(net)
        if self.widths.get(name) and "[" not in name:
            wires = bits(self.widths[name], name)
            return [(f"{pin}[{len(wires) - 1 - index}]", wire) for index, wire in enumerate(wires)]
        return [(pin, net)]

    @staticmethod
    def is_output(master, pin, partitions):
        if partitions and master in partitions:
            return partitions[master].directions.get(pin) == "output"
        return pin in CELL_OUTPUTS

    def same_nets(self, net):
        found = {net}
        pending = [net]
        while pending:
            for other in self.aliases.get(pending.pop(), ()):
                if other not in found:
                    found.add(other)
                    pending.append(other)
        return found

    # scan elements behind a net: a scan flop's SI, a partition's scan_in or a scan_out port
    def successors(self, net, inverters=0, seen=None):
        seen = seen if seen is not None else set()
        found = []
        for name in self.same_nets(net):
            if name in seen:
                continue
            seen.add(name)
            if re.match(r"scan_out\[\d+\]$", name) and self.directions.get(name) == "output":
                found.append(("port", name, inverters))
            for instance, pin in self.loads.get(name, []):
                master = self.masters[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inverters))
                elif master in self.partitions and pin.startswith("scan_in["):
                    found.append(("partition", (instance, pin), inverters))
                elif PASS_THROUGH.match(master) and pin == "A" and "Y" in self.pins[instance]:
                    found += self.successors(self.pins[instance]["Y"], inverters + master.startswith(("INV", "CKINV")), seen)
        return found

    # the clock port behind a register clock pin, through the tree's buffers, inverters and clock gates
    def clock_root(self, net, cache):
        path = []
        while True:
            if net in cache:
                root = cache[net]
                break
            path.append(net)
            ports = [name for name in self.same_nets(net) if self.directions.get(name) == "input"]
            if ports:
                root = ports[0]
                break
            drivers = [self.drivers[name] for name in self.same_nets(net) if name in self.drivers]
            if len(drivers) != 1:
                raise ChainError(f"{self.name}: clock net {net} has {len(drivers)} drivers")
            instance, pin = drivers[0]
            master = self.masters[instance]
            if PASS_THROUGH.match(master):
                net = self.pins[instance].get("A")
            elif CLOCK_GATE.match(master):
                net = self.pins[instance].get("CLK")
            else:
                root = f"{instance}/{pin}"
                break
            if net is None:
                raise ChainError(f"{self.name}: {instance} has no clock input")
        for name in path:
            cache[name] = root
        return root


def trace(netlist, bit, partitions=None, chains=None, cache=None):
    net = f"scan_in[{bit}]"
    if netlist.directions.get(net) != "input":
        raise ChainError(f"{netlist.name} has no input {net}")
    flops = inverters = inversions = 0
    roots = set()
    levels = []
    cache = cache if cache is not None else {}
    while True:
        found = netlist.successors(net)
        if len(found) != 1:
            raise ChainError(f"{netlist.name} chain {bit}: {len(found)} scan successors behind net {net}")
        kind, name, inverted = found[0]
        inverters += inverted
        inversions += inverted
        if kind == "port":
            end = int(re.search(r"\[(\d+)\]", name).group(1))
            return {"end": end, "flops": flops, "inverters": inverters, "inversions": inversions, "roots": roots,
                    "levels": levels}
        if kind == "flop":
            flops += 1
            clock = netlist.pins[name].get("CLK")
            if clock is None:
                raise ChainError(f"{netlist.name}: scan flop {name} has no clock")
            roots.add(netlist.clock_root(clock, cache))
            if "QN" in netlist.pins[name]:
                inversions += 1
            net = netlist.pins[name].get("QN", netlist.pins[name].get("Q"))
        else:
            instance, pin = name
            master = netlist.masters[instance]
            inner = int(re.search(r"\[(\d+)\]", pin).group(1))
            if not chains or master not in chains or inner not in chains[master]:
                raise ChainError(f"{netlist.name} chain {bit}: no chain {inner} in {instance} ({master})")
            chain = chains[master][inner]
            flops += chain["flops"]
            inverters += chain["inverters"]
            inversions += chain["inversions"]
            for root in chain["roots"]:
                outer = netlist.pins[instance].get(root) if partitions[master].directions.get(root) == "input" else None
                roots.add(netlist.clock_root(outer, cache) if outer else f"{instance}/{root}")
            levels.append((instance, inner))
            net = netlist.pins[instance].get(f"scan_out[{chain['end']}]")
        if net is None:
            raise ChainError(f"{netlist.name} chain {bit}: {name} drives no scan net")


def level_name(levels):
    if not levels:
        return "top"
    names = []
    for instance, inner in levels:
        lane = re.match(r"u_lane(\d+)$", instance)
        partition = f"lane {lane.group(1)}" if lane else "memory partition" if instance == "u_mem" else instance
        names.append(f"{partition}, chain {inner} of the partition")
    return "; ".join(names)


def main():
    if len(sys.argv) != 4:
        print("usage: scan_chain_table.py TOP_NETLIST LANE_NETLIST MEM_NETLIST", file=sys.stderr)
        return 1
    top_path, lane_path, memory_path = sys.argv[1:]
    try:
        partitions = {"esu_lane": Netlist(lane_path), "esu_mem": Netlist(memory_path)}
        counts = {"esu_lane": LANE_CHAINS, "esu_mem": MEM_CHAINS}
        chains = {}
        for master, netlist in partitions.items():
            if netlist.name != master:
                raise ChainError(f"{netlist.path} holds module {netlist.name}, not {master}")
            chains[master] = {bit: trace(netlist, bit) for bit in range(counts[master])}
        top = Netlist(top_path, partitions)
        if top.name != "esu_top":
            raise ChainError(f"{top_path} holds module {top.name}, not esu_top")
        cache = {}
        rows = []
        for bit in range(CHAINS):
            chain = trace(top, bit, partitions, chains, cache)
            if chain["end"] != bit:
                raise ChainError(f"chain {bit} ends at scan_out[{chain['end']}]")
            if not chain["flops"]:
                raise ChainError(f"chain {bit} holds no flop")
            rows.append((bit, chain))
    except ChainError as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1

    print(".. list-table:: Scan chains of Cambrai-ESU")
    print("   :header-rows: 1")
    print()
    header = ["Bit k", "Clock", "Level", "Flops", "Inverters", "Inversions", "scan_out[k] after N shifts"]
    print(f"   * - {header[0]}")
    for title in header[1:]:
        print(f"     - {title}")
    for bit, chain in rows:
        inversions = chain["inversions"]
        cells = [str(bit), ", ".join(sorted(chain["roots"])), level_name(chain["levels"]), str(chain["flops"]),
                 str(chain["inverters"]), str(inversions), "complement of scan_in[k]" if inversions % 2 else "scan_in[k]"]
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}")
    print()
    print("N is the chain's flop count. Inversions count the flops whose scan path leaves on QN and the")
    print("inverters between them, from scan_in[k] to scan_out[k].")
    return 0


if __name__ == "__main__":
    sys.exit(main())
