#!/usr/bin/env python3
# ============================================================================
# cut_scan_link.py: one scan input tied low in a netlist
# ============================================================================

import re
import sys

FLOP = re.compile(r"SDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
SCAN_INPUT = re.compile(r"\.SI\(([^)]*)\)")


def main():
    path = sys.argv[1]
    text = open(path).read()

    # A flop in the middle of the file whose scan input comes from another
    # flop, not from a scan_in port
    flops = [found for found in FLOP.finditer(text)
             if not SCAN_INPUT.search(found.group(2)).group(1).startswith("scan_in")]
    if not flops:
        print(f"no scan flop in {path}")
        return 1
    flop = flops[len(flops) // 2]
    link = SCAN_INPUT.search(flop.group(2))
    start = flop.start(2) + link.start()
    end = flop.start(2) + link.end()
    text = text[:start] + ".SI(1'b0)" + text[end:]

    open(path, "w").write(text)
    print(f"{flop.group(1)}: SI tied low, was {link.group(1)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
