#!/usr/bin/env python3
# ============================================================================
# move_macros.py: west SRAM column moved into the channel
# ============================================================================

import re
import sys

MACRO = re.compile(r"^(\s*-\s+\S+\s+fakeram\w*\s+\+\s+FIXED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$", re.S)
SHIFT_UM = 4


def main():
    path = sys.argv[1]
    lines = open(path).readlines()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(lines[:50])).group(1))
    macros = [(index, MACRO.match(line)) for index, line in enumerate(lines) if MACRO.match(line)]
    if len(macros) != 4:
        print(f"{len(macros)} SRAMs in {path}, expected 4")
        return 1

    west = min(int(found.group(2)) for _, found in macros)
    for index, found in macros:
        if int(found.group(2)) == west:
            x = west + SHIFT_UM * units
            lines[index] = f"{found.group(1)}{x}{found.group(3)}"
    open(path, "w").writelines(lines)
    print(f"SRAMs at x = {west / units:.3f} um moved {SHIFT_UM} um east")
    return 0


if __name__ == "__main__":
    sys.exit(main())
