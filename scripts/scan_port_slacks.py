#!/usr/bin/env python3
import re
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "overall":
                continue
            if len(fields) != 5 or fields[0] != "port":
                raise ValueError(f"{path}: line {number} is not understood: {line.strip()}")
            slacks[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
    return slacks


def main():
    if len(sys.argv) != 3:
        print("usage: scan_port_slacks.py SETUP_SLACKS HOLD_SLACKS")
        return 2
    try:
        setup = read(sys.argv[1])
        hold = read(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"SCAN_PORTS FAIL: {error}")
        return 1
    ports = sorted((name for name in setup if re.match(r"scan_(in|out)\[\d+\]$|scan_en$", name)),
                   key=lambda name: (name.split("[")[0], int(re.sub(r"\D", "", name) or 0)))
    if not ports:
        print("SCAN_PORTS FAIL: no scan port in the slacks")
        return 1
    failures = 0
    print(f"{'port':<14} {'direction':<9} {'setup SS, ps':>12} {'hold FF, ps':>12}")
    for name in ports:
        if name not in hold:
            print(f"SCAN_PORTS FAIL: {name} has no hold slack")
            failures += 1
            continue
        direction, setup_slack, _ = setup[name]
        hold_slack = hold[name][2]
        mark = ""
        if setup_slack < 0 or hold_slack < 0:
            mark = "  FAIL"
            failures += 1
        print(f"{name:<14} {direction:<9} {setup_slack:>12.1f} {hold_slack:>12.1f}{mark}")
    worst_setup = min(setup[name][1] for name in ports)
    worst_hold = min(hold[name][2] for name in ports if name in hold)
    verdict = "FAIL" if failures else "PASS"
    print(f"SCAN_PORTS {verdict}: {len(ports)} scan ports, worst func setup {worst_setup:.1f} ps at SS, worst func hold {worst_hold:.1f} ps at FF")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
