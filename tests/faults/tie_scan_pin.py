#!/usr/bin/env python3
# ============================================================================
# tie_scan_pin.py: one scan flop pin tied low in a netlist
# ============================================================================

import re
import sys

FLOP = re.compile(r"SDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)


def connection(pin):
    return re.compile(r"\." + pin + r"\(([^)]*)\)")


def main():
    path, pin = sys.argv[1], sys.argv[2]
    text = open(path).read()

    # A flop in the middle of the file whose scan input comes from another
    # flop, not from a scan_in port
    scan_input = connection("SI")
    flops = [found for found in FLOP.finditer(text)
             if not scan_input.search(found.group(2)).group(1).startswith("scan_in")]
    if not flops:
        print(f"no scan flop in {path}")
        return 1
    flop = flops[len(flops) // 2]
    link = connection(pin).search(flop.group(2))
    if link is None:
        print(f"{flop.group(1)} has no pin {pin}")
        return 1
    start = flop.start(2) + link.start()
    end = flop.start(2) + link.end()
    text = text[:start] + f".{pin}(1'b0)" + text[end:]

    open(path, "w").write(text)
    print(f"{flop.group(1)}: {pin} tied low, was {link.group(1)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
