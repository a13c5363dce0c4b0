#!/usr/bin/env python3
"""Static IR drop map of a level from sign-off's per-cell supply voltages."""

import argparse
import csv
import struct
import sys
import zlib


def fail(message):
    print(f"IR_MAP FAIL: {message}")
    sys.exit(1)


def read_drops(path, supply, nominal):
    drops = []
    try:
        with open(path, newline="") as handle:
            rows = csv.DictReader(handle)
            for number, row in enumerate(rows, start=2):
                try:
                    x = float(row["X location"])
                    y = float(row["Y location"])
                    volts = float(row["Voltage"])
                except (KeyError, TypeError, ValueError):
                    fail(f"{path} line {number} does not read as a cell's location and voltage")
                drop = nominal - volts if supply == "VDD" else volts
                drops.append((x, y, drop))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not drops:
        fail(f"{path} holds no cell")
    return drops


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0.0, (40, 40, 160)), (0.33, (40, 170, 70)), (0.66, (230, 210, 40)), (1.0, (210, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", required=True, help="sign-off's ir folder of the level")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--bin", type=float, default=2.0, help="square bin in um")
    parser.add_argument("--scale", type=int, default=3, help="pixels a bin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    drops = {}
    for supply in ("VDD", "VSS"):
        for x, y, drop in read_drops(f"{args.ir_dir}/{supply}.voltage.csv", supply, args.volts):
            key = (int(x // args.bin), int(y // args.bin))
            drops[key] = max(drops.get(key, 0.0), drop)

    worst = max(drops.values())
    if worst <= 0.0:
        fail("no cell shows any drop")
    columns = max(key[0] for key in drops) + 1
    rows = max(key[1] for key in drops) + 1
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            drop = drops.get((column, row))
            line.extend([(255, 255, 255) if drop is None else colour(drop / worst)] * args.scale)
        pixels.extend([line] * args.scale)
    write_png(args.out, columns * args.scale, rows * args.scale, pixels)

    worst_bin = max(drops, key=drops.get)
    print(f"IR_MAP {args.out}: worst drop {worst * 1000:.2f} mV ({100 * worst / args.volts:.3f}% of {args.volts} V) "
          f"in the {args.bin} um bin at ({worst_bin[0] * args.bin:.0f}, {worst_bin[1] * args.bin:.0f}) um, "
          f"red at {worst * 1000:.2f} mV, blue at 0")


if __name__ == "__main__":
    main()
