#!/usr/bin/env python3
"""Set revision 2's tables and notes beside revision 1's, where they differ."""

import argparse
import re
import sys

# figures standing alone, not the digits of a name such as M9 or scan_out[13]
NUMBER = re.compile(r"(?<![\w.\[])[-+]?\d+(?:\.\d+)?(?![\w\]])")
SAME_TABLE = "Revision 2 (esu_top_eco) gives the same table."


class Mismatch(Exception):
    pass


def blocks(text, source):
    """List tables and paragraphs of a generated text, in order."""
    found = []
    lines = text.split("\n")
    at = 0
    while at < len(lines):
        line = lines[at]
        if not line.strip():
            at += 1
            continue
        if line.startswith(".. list-table::"):
            title = line[len(".. list-table::"):].strip()
            at += 1
            if at >= len(lines) or lines[at].strip() != ":header-rows: 1":
                raise Mismatch(f"{source}: table '{title}' has no single header row")
            at += 1
            rows = []
            while at < len(lines) and (not lines[at].strip() or lines[at].startswith("   ")):
                cell = lines[at]
                if cell.startswith("   * - "):
                    rows.append([cell[len("   * - "):]])
                elif cell.startswith("     - ") and rows:
                    rows[-1].append(cell[len("     - "):])
                elif cell.strip():
                    raise Mismatch(f"{source}: unparsed line in table '{title}': {cell.strip()}")
                elif rows:
                    at += 1
                    break
                at += 1
            if len(rows) < 2 or any(len(row) != len(rows[0]) for row in rows):
                raise Mismatch(f"{source}: table '{title}' has no rows or rows of unequal length")
            found.append(("table", title, rows[0], rows[1:]))
            continue
        paragraph = []
        while at < len(lines) and lines[at].strip() and not lines[at].startswith(".. list-table::"):
            paragraph.append(lines[at])
            at += 1
        found.append(("text", "\n".join(paragraph)))
    return found


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def key_columns(first, second, title):
    """The fewest leading columns that name every row of both tables once."""
    for count in range(1, len(first[0]) + 1):
        if all(len({tuple(row[:count]) for row in rows}) == len(rows) for rows in (first, second)):
            return count
    raise Mismatch(f"table '{title}' repeats a row")


def merge_table(title, header, first, second):
    if first == second:
        return list_table(title, header, first) + [SAME_TABLE, ""]
    keys = key_columns(first, second, title)
    older = {tuple(row[:keys]): row for row in first}
    newer = {tuple(row[:keys]): row for row in second}

    # rows of revision 2 alone follow the row that precedes them in revision 2
    order = [tuple(row[:keys]) for row in first]
    previous = None
    for row in second:
        key = tuple(row[:keys])
        if key not in older:
            order.insert(order.index(previous) + 1 if previous in order else len(order), key)
        previous = key

    rows = []
    for key in order:
        if key in older and key in newer and older[key] == newer[key]:
            rows.append(list(key) + ["1 and 2"] + older[key][keys:])
            continue
        if key in older:
            rows.append(list(key) + ["1"] + older[key][keys:])
        if key in newer:
            rows.append(list(key) + ["2"] + newer[key][keys:])
    return list_table(title, header[:keys] + ["Revision"] + header[keys:], rows)


def merge_text(first, second):
    if first == second:
        return [first, ""]
    words_first = NUMBER.split(first)
    words_second = NUMBER.split(second)
    if words_first != words_second:
        return [first, "", f"For revision 2 (esu_top_eco): {second}", ""]
    numbers_first = NUMBER.findall(first)
    numbers_second = NUMBER.findall(second)
    merged = words_first[0]
    for word, old, new in zip(words_first[1:], numbers_first, numbers_second):
        merged += old if old == new else f"{old} ({new} in revision 2)"
        merged += word
    return [merged, ""]


def merge(first_text, second_text, first_source, second_source, same=()):
    first = blocks(first_text, first_source)
    second = blocks(second_text, second_source)
    kinds = [(block[0], block[1] if block[0] == "table" else "") for block in first]
    if kinds != [(block[0], block[1] if block[0] == "table" else "") for block in second]:
        raise Mismatch(f"{first_source} and {second_source} hold other tables or another order of tables and notes")
    lines = []
    for old, new in zip(first, second):
        if old[0] == "text":
            lines += merge_text(old[1], new[1])
            continue
        title, header = old[1], old[2]
        if new[2] != header:
            raise Mismatch(f"table '{title}' has other columns in {second_source}")
        if title in same and old[3] != new[3]:
            at = next((index for index, (row, other) in enumerate(zip(old[3], new[3])) if row != other), min(len(old[3]), len(new[3])))
            raise Mismatch(f"table '{title}' of revision 2 differs from revision 1's from row {at + 1} on")
        lines += merge_table(title, header, old[3], new[3])
    return "\n".join(lines)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Mismatch(f"cannot read {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="revision 1's generated text")
    parser.add_argument("second", help="revision 2's generated text")
    parser.add_argument("--output", required=True)
    parser.add_argument("--same", action="append", default=[], help="title of a table that must not differ")
    args = parser.parse_args()
    try:
        text = merge(read(args.first), read(args.second), args.first, args.second, args.same)
    except Mismatch as error:
        print(f"REVISION_TABLES FAIL: {error}")
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"REVISION_TABLES PASS: {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
