#!/usr/bin/env python3
# ============================================================================
# double_hold_buffers.py: every hold buffer of a netlist doubled
# ============================================================================

import re
import sys

START = re.compile(r"^\s*(\w+)\s+(hold\w*)\s*\(")
OUTPUT = re.compile(r"\.Y\((.*?)\)\s*\)\s*;")


def main():
    path = sys.argv[1]
    lines = open(path).readlines()
    result = []
    wires = []
    index = 0
    while index < len(lines):
        found = START.match(lines[index])
        if not found:
            result.append(lines[index])
            index += 1
            continue
        end = index
        while not lines[end].rstrip().endswith(";"):
            end += 1
        text = "".join(lines[index:end + 1])
        output = OUTPUT.search(text)
        if output is None:
            print(f"{found.group(2)}: no Y connection in {path}")
            return 1

        # The copy drives the original's load net from a new net
        master, name = found.groups()
        net = f"{name}_doubled"
        wires.append(f" wire {net};\n")
        result.append(text[:output.start(1)] + net + text[output.end(1):])
        result.append(f" {master} {name}_copy (.A({net}),\n    .Y({output.group(1)}));\n")
        index = end + 1

    if not wires:
        print(f"no hold buffer in {path}")
        return 1
    first_wire = next(number for number, line in enumerate(result) if line.startswith(" wire "))
    result[first_wire:first_wire] = wires
    open(path, "w").writelines(result)
    print(f"{len(wires)} hold buffers doubled in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
