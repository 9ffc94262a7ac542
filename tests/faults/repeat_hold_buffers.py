#!/usr/bin/env python3
# ============================================================================
# repeat_hold_buffers.py: every hold buffer of a netlist repeated
# ============================================================================

import re
import sys

START = re.compile(r"^\s*(\w+)\s+(hold\w*)\s*\(")
OUTPUT = re.compile(r"\.Y\((.*?)\)\s*\)\s*;")


def main():
    path = sys.argv[1]
    copies = int(sys.argv[2]) if len(sys.argv) > 2 else 1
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

        # The copies drive the original's load net through a chain of new nets
        master, name = found.groups()
        nets = [f"{name}_repeated_{copy}" for copy in range(copies)]
        wires.extend(f" wire {net};\n" for net in nets)
        result.append(text[:output.start(1)] + nets[0] + text[output.end(1):])
        for copy, net in enumerate(nets):
            load = nets[copy + 1] if copy + 1 < copies else output.group(1)
            result.append(f" {master} {name}_copy_{copy} (.A({net}),\n    .Y({load}));\n")
        index = end + 1

    if not wires:
        print(f"no hold buffer in {path}")
        return 1
    first_wire = next(number for number, line in enumerate(result) if line.startswith(" wire "))
    result[first_wire:first_wire] = wires
    open(path, "w").writelines(result)
    print(f"{len(wires)} hold buffers added in {path}, {copies} behind each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
