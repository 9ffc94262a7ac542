#!/usr/bin/env python3
# ============================================================================
# changed_paths.py: worst slacks of the changed logic in two layouts
# ============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--table", action="append", required=True, help="LAYOUT:MODE:CORNER:FILE")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def worst(rows, column):
    timed = [row for row in rows if abs(row[column]) < 1e6]
    if not timed:
        return None
    return min(timed, key=lambda row: row[column])


lines = []
for entry in args.table:
    layout, mode, corner, path = entry.split(":", 3)
    rows = []
    with open(path) as table:
        text = table.read().splitlines()
    if not text or text[0].split("\t") != ["endpoint", "pin", "max_ns", "min_ns"] or text[-1] != "end":
        sys.exit(f"changed_paths: {path} is cut or has no header")
    for line in text[1:-1]:
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"changed_paths: {path}: unparsed line '{line}'")
        rows.append((fields[0], fields[1], float(fields[2]) * 1000, float(fields[3]) * 1000))
    setup = worst(rows, 2)
    hold = worst(rows, 3)
    if setup is None or hold is None:
        sys.exit(f"changed_paths: {path} has no timed endpoint")
    lines.append((layout, mode, corner, f"{setup[2]:+.1f}", f"{setup[0]}/{setup[1]}",
                  f"{hold[3]:+.1f}", f"{hold[0]}/{hold[1]}"))

header = ("Layout", "Mode", "Corner", "Setup (ps)", "Worst setup endpoint", "Hold (ps)", "Worst hold endpoint")
widths = [max(len(header[index]), *(len(line[index]) for line in lines)) for index in range(len(header))]
rule = "  ".join("=" * width for width in widths)
with open(args.out, "w") as out:
    out.write(rule + "\n")
    out.write("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
    out.write(rule + "\n")
    for line in lines:
        out.write("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() + "\n")
    out.write(rule + "\n")
print(open(args.out).read(), end="")
