#!/usr/bin/env python3
# ============================================================================
# move_cell.py: one placed cell of a DEF moved east
# ============================================================================

import re
import sys

COMPONENT = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$", re.S)


def main():
    path, name_pattern, master_pattern, shift_um = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    lines = open(path).readlines()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(lines[:50])).group(1))

    inside = False
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = COMPONENT.match(line)
            if found and re.match(name_pattern, found.group(2)) and re.match(master_pattern, found.group(3)):
                x = int(found.group(4)) + round(shift_um * units)
                lines[index] = f"{found.group(1)}{x}{found.group(5)}"
                open(path, "w").writelines(lines)
                print(f"{found.group(2)} ({found.group(3)}) moved {shift_um:g} um east in {path}")
                return 0
    print(f"no cell of {path} matches {name_pattern} and {master_pattern}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
