#!/usr/bin/env python3
"""Power of each level from a sign-off run, by class and by unit, as reStructuredText tables."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

LEVELS = ("esu_lane", "esu_mem", "esu_top")
CLASSES = ("clock", "sequential", "combinational", "macro")
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")


def fail(message):
    print(f"POWER_TABLE FAIL: {message}")
    sys.exit(1)


def unit_of(instance, cell):
    if cell in MACROS:
        return "SRAMs"
    if re.match(r"(clkbuf|clkload|clock_delay|sram_clock|replay_clock|gate_delay)", instance):
        return "clock tree"
    if instance.startswith("hold"):
        return "hold buffers"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return None
    name = instance.split(".")[0]
    name = re.sub(r"\\?\[\d+\\?\]", "", name)
    if "." not in instance:
        return "cells outside a kept module"
    return name


def level_table(signoff_dir, level):
    report_path = signoff_dir / level / "report.json"
    table_path = signoff_dir / level / "power" / "instances.tsv"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")
    figures = report.get("figures", {})
    needed = ["power_mw", "leakage_power_mw", "workload_ns"] + [f"{name}_power_mw" for name in CLASSES]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{report_path} has no {', '.join(missing)}")
    units = {}
    sram_internal = 0.0
    try:
        with open(table_path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {table_path}: {error.strerror}")
    if not rows:
        fail(f"{table_path} is empty")
    for row in rows:
        try:
            total = float(row["total_w"]) * 1e3
            internal = float(row["internal_w"]) * 1e3
        except (KeyError, ValueError):
            fail(f"{table_path}: unreadable row {row}")
        unit = unit_of(row["instance"], row["cell"])
        if unit is None:
            continue
        units[unit] = units.get(unit, 0.0) + total
        if row["cell"] in MACROS:
            sram_internal += internal
    fixed = figures["power_mw"] - sum(units.values())
    return figures, units, sram_internal, fixed


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=Path, help="folder with one sign-off run per level")
    parser.add_argument("--run", required=True, help="name of the run, for the table titles")
    args = parser.parse_args()

    results = {level: level_table(args.signoff_dir, level) for level in LEVELS}
    header = ["Class"] + [level for level in LEVELS]
    rows = []
    for name in CLASSES:
        rows.append([name] + [f"{results[level][0][f'{name}_power_mw']:.2f}" for level in LEVELS])
    rows.append(["of which leakage"] + [f"{results[level][0]['leakage_power_mw']:.2f}" for level in LEVELS])
    rows.append(["total"] + [f"{results[level][0]['power_mw']:.2f}" for level in LEVELS])
    print(rst_table(f"Power by class at TT, mW, {args.run}", header, rows))

    for level in LEVELS:
        figures, units, sram_internal, fixed = results[level]
        rows = [[unit, f"{power:.2f}"] for unit, power in sorted(units.items(), key=lambda item: -item[1])]
        if level == "esu_top":
            rows.append(["partitions, by their own runs", f"{fixed:.2f}"])
        else:
            rows.append(["SRAM power added at full activity", f"{fixed:.2f}"])
            rows.append(["SRAM clock pins, of the SRAMs above", f"{sram_internal:.2f}"])
        rows.append(["workload window, ns", f"{figures['workload_ns']:.1f}"])
        print(rst_table(f"Power of {level} by unit at TT, mW, {args.run}", ["Unit", "Power"], rows))


if __name__ == "__main__":
    main()
