#!/usr/bin/env python3
# ============================================================================
# slvt_swap.py: buffers and inverters of a DEF swapped to SLVT
# ============================================================================

import re
import sys

REPEATER = re.compile(r"^(\s*-\s+\S+\s+(?:BUF|INV)\w*_ASAP7_75t_)(R|L)(\s)")


def main():
    path = sys.argv[1]
    lines = open(path).readlines()
    swapped = 0
    in_components = False
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            lines[index], count = REPEATER.subn(r"\1SL\3", line)
            swapped += count
    if swapped == 0:
        print(f"no buffer or inverter in {path}")
        return 1
    open(path, "w").writelines(lines)
    print(f"{swapped} buffers and inverters swapped to SLVT")
    return 0


if __name__ == "__main__":
    sys.exit(main())
