#!/usr/bin/env python3
"""Integration figures of the top, both revisions or a speed grade's, with static IR drop and power from sign-off."""

import argparse
import hashlib
import json
import math
import re
import subprocess
import sys
from pathlib import Path

from revision_tables import Mismatch, list_table, merge, read

SUPPLY_MV = 700.0
SIGNOFF_LEVELS = [
    ("esu_lane", "esu_lane, each instance"),
    ("esu_mem", "esu_mem"),
    ("esu_top", "esu_top, revision 1"),
    ("esu_top_eco", "esu_top_eco, revision 2"),
]
SAME = ["Signal pins of esu_top"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def figure(figures, name, source):
    value = figures.get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
        raise Mismatch(f"{source} has no figure {name} (found {value!r})")
    return value


# Every build file that a report lists must still be the one it signed off, so that a layout built again
# since then cannot pass with the figures of its predecessor.
def signoff_row(signoff, build, level, name, folder=None, leakage=False):
    path = (folder or signoff / level) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Mismatch(f"cannot read {path}: {error}")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        raise Mismatch(f"{path} lists no inputs")
    listed = 0
    for file, digest in sorted(inputs.items()):
        if not file.startswith("build/"):
            continue
        local = build / file[len("build/"):]
        if not local.is_file():
            raise Mismatch(f"{path} signed off {file}, which {build} does not hold")
        if sha256(local) != digest:
            raise Mismatch(f"{path} signed off another {file} than {build} holds; sign {level} off again")
        listed += 1
    if not listed:
        raise Mismatch(f"{path} lists no file of the build")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Mismatch(f"{path} has no figures")
    if not report.get("verdict"):
        raise Mismatch(f"{path} has no verdict")
    drop = figure(figures, "ir_drop_mv", path)
    share = figure(figures, "ir_drop_pct", path)
    if abs(drop / SUPPLY_MV * 100 - share) > 0.01:
        raise Mismatch(f"{path}: {drop} mV is not {share}% of {SUPPLY_MV:.0f} mV")
    power = figure(figures, "power_mw", path)
    bars = "release" if report.get("release") is True else "working"
    if folder and report.get("name") != level:
        raise Mismatch(f"{path} is a report of {report.get('name')}, not {level}")
    if leakage:
        return [name, f"{drop:.2f}", f"{share:.2f}", f"{power:.2f}", f"{figure(figures, 'leakage_power_mw', path):.2f}",
                f"{report['verdict']}, {bars} bars"]
    return [name, f"{drop:.2f}", f"{share:.2f}", f"{power:.2f}", f"{report['verdict']}, {bars} bars"]


# Each top's final layout must equal the pin table before its pins are described as the table's.
def pin_check(top_build, table):
    layout = Path(top_build) / "final.def"
    checker = Path(__file__).with_name("pin_table.py")
    run = subprocess.run([sys.executable, str(checker), "check", "--def", str(layout), "--table", str(table)],
                         capture_output=True, text=True)
    verdict = re.search(r"^PINS \S+ PASS: (\d+) signal pins and (\d+) supply straps equal", run.stdout, re.M)
    if run.returncode != 0 or not verdict:
        found = [line for line in run.stdout.splitlines() if line.startswith(("FAIL", "PINS"))] or [run.stderr.strip()]
        raise Mismatch(f"{layout} does not pass the pin check against {table}: {found[0]}"
                       + (f" ({found[-1]})" if len(found) > 1 else ""))
    return int(verdict.group(1)), int(verdict.group(2))


def pin_table_block(lines):
    """Start of the generated table of signal pins and the end of the note on spans that follows it."""
    title = ".. list-table:: Signal pins of esu_top"
    if title not in lines:
        raise Mismatch("the figures hold no table 'Signal pins of esu_top'")
    start = lines.index(title)
    at = start + 1
    while at < len(lines) and (not lines[at].strip() or lines[at].startswith("   ")):
        at += 1
    while at < len(lines) and not lines[at].startswith("The die is"):
        if lines[at].startswith(".. "):
            break
        at += 1
    if at >= len(lines) or not lines[at].startswith("The die is"):
        raise Mismatch("no note on the spans follows the table 'Signal pins of esu_top'")
    while at < len(lines) and lines[at].strip():
        at += 1
    return start, at


def known_commit(commit):
    found = subprocess.run(["git", "rev-parse", "--quiet", "--verify", f"{commit}^{{commit}}"], capture_output=True, text=True)
    return found.returncode == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figures", nargs="+", help="each revision's figures from scripts/integration_figures.tcl, one or two")
    parser.add_argument("--commit", default="", help="commit that the build was made from")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--top-builds", nargs="+", required=True, help="the top's build of each file of figures")
    parser.add_argument("--levels", nargs="+", help="levels of a speed grade, the lane first, instead of both revisions'")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="sign-off folder of a level other than SIGNOFF/LEVEL")
    parser.add_argument("--leakage", action="store_true", help="give leakage in a column of its own")
    parser.add_argument("--target", default="integration-figures", help="make target named in the generated note")
    parser.add_argument("--pin-table", default="constraints/esu_top.pins.csv", help="pin table that every top must equal")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()
    if len(args.figures) not in (1, 2) or len(args.top_builds) != len(args.figures):
        parser.error("one or two files of figures, each with its top's build")
    try:
        if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
            raise Mismatch(f"BUILD_COMMIT must name the build's commit by its hash, not '{args.commit}'")
        if not known_commit(args.commit):
            raise Mismatch(f"BUILD_COMMIT {args.commit} is not a commit of this repository")
        folders = {}
        for entry in args.report:
            level, _, folder = entry.partition("=")
            if not folder or level not in (args.levels or []):
                raise Mismatch(f"--report {entry} names no level of {args.levels}")
            folders[level] = Path(folder)
        if len(args.figures) == 2:
            text = merge(read(args.figures[0]), read(args.figures[1]), args.figures[0], args.figures[1], SAME)
        else:
            text = read(args.figures[0])
        levels = SIGNOFF_LEVELS
        if args.levels:
            levels = [(level, f"{level}, each instance" if index == 0 else level) for index, level in enumerate(args.levels)]
        rows = [signoff_row(args.signoff, args.build, level, name, folders.get(level), args.leakage) for level, name in levels]
        pins = [pin_check(top, args.pin_table) for top in args.top_builds]
        signals, straps = pins[0]
        checks = " and ".join(f"pin-check-{Path(top).name}" for top in args.top_builds)
        lines = text.rstrip("\n").split("\n")
        if len(args.figures) == 2:
            _, end = pin_table_block(lines)
            lines[end:end] = ["", f"The table shown equals the pin table, {args.pin_table}. The final layouts of both revisions",
                              f"hold its {signals} signal pins and {straps} supply straps exactly, as make {checks} check."]
        else:
            # The grade's top is laid out on the pin table, so its own table of pins gives way to the check.
            note = [f"The top's {signals} signal pins and {straps} supply straps equal the pin table, {args.pin_table},",
                    f"and thus the base grade's (Placement and pins, Power), as make {checks} checks."]
            if ".. list-table:: Signal pins of esu_top" in lines:
                start, end = pin_table_block(lines)
                lines[start:end] = note
            else:
                lines[0:0] = note + [""]
        text = "\n".join(lines) + "\n"
    except Mismatch as error:
        print(f"INTEGRATION_FIGURES FAIL: {error}")
        return 1

    if len(args.figures) == 2:
        lines = [f".. Generated by make {args.target} from the build of commit {args.commit[:7]}, with revision 1 of",
                 f"   the top in {args.top_builds[0]}, revision 2 in {args.top_builds[1]} and the sign-off reports of",
                 f"   {args.signoff}. Do not edit by hand.", "", text]
    else:
        reports = [str(folders.get(level, args.signoff / level)) for level, _ in levels]
        lines = [f".. Generated by make {args.target} from the build of commit {args.commit[:7]}, with the top in",
                 f"   {args.top_builds[0]} and the sign-off reports of {', '.join(reports[:-1])}",
                 f"   and {reports[-1]}. Do not edit by hand.", "", text.rstrip("\n"), ""]
    header = ["Level", "IR drop, mV", "IR drop, % of 0.7 V", "Power, mW"] + (["Leakage, mW"] if args.leakage else []) + ["Sign-off"]
    lines += list_table("Static IR drop and power of each level at TT, from sign-off", header, rows)
    lines += ["The drop is the larger of the static VDD and VSS drops inside the level, with its supply pins as ideal",
              "sources. Power is that of the workload run in the functional mode, and the top's holds each partition's",
              "power from the partition's own run.", ""]
    if args.leakage:
        total = sum(float(row[4]) * (4 if index == 0 else 1) for index, row in enumerate(rows))
        lines[-1:] = ["Leakage is part of the power. The top's is that of its own cells, and the block leaks",
                      f"{total:.2f} mW in all with four lanes.", ""]
    args.output.write_text("\n".join(lines))
    print(f"INTEGRATION_FIGURES PASS: {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
