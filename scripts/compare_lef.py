#!/usr/bin/env python3
# ============================================================================
# compare_lef.py: outline and pins of two block abstracts
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SUPPLY = ("POWER", "GROUND")


class Missing(Exception):
    pass


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

def read_macro(path):
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO\s+(\S+)\n(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        raise Missing(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    outline = {"MACRO": name}
    for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY"):
        match = re.search(rf"^\s*{key}\s+([^;]*?)\s*;", body, re.M)
        outline[key] = " ".join(match.group(1).split()) if match else None
    if outline["SIZE"] is None:
        raise Missing(f"{path} has no SIZE")

    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        fields = {}
        for key in ("DIRECTION", "USE", "SHAPE"):
            match = re.search(rf"^\s*{key}\s+(\w+)", pin_body, re.M)
            fields[key] = match.group(1) if match else None
        fields["shapes"] = tuple(sorted(shapes(pin_body)))
        pins[pin] = fields
    if not pins:
        raise Missing(f"{path} has no pins")
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    return outline, pins, tuple(sorted(shapes(obstruction.group(1)))) if obstruction else ()


def shapes(body):
    found, layer = [], None
    for line in body.splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            found.append((layer, *(round(float(value), 4) for value in match.groups())))
    return found


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()

    outline, pins, obstruction = read_macro(arguments.reference)
    new_outline, new_pins, new_obstruction = read_macro(arguments.candidate)
    failures = []

    for key in outline:
        if outline[key] != new_outline[key]:
            failures.append(f"{key}: {outline[key]} in {arguments.reference}, {new_outline[key]} in the other")

    for name in sorted(set(pins) - set(new_pins)):
        failures.append(f"pin {name} is missing")
    for name in sorted(set(new_pins) - set(pins)):
        failures.append(f"pin {name} is new")
    for name in sorted(set(pins) & set(new_pins)):
        for key in ("DIRECTION", "USE", "SHAPE", "shapes"):
            if pins[name][key] != new_pins[name][key]:
                what = "shapes" if key == "shapes" else key
                failures.append(f"pin {name}: {what} differ ({describe(pins[name][key])} against "
                                f"{describe(new_pins[name][key])})")

    signal = [name for name in pins if pins[name]["USE"] not in SUPPLY]
    supply = [name for name in pins if pins[name]["USE"] in SUPPLY]
    if not supply:
        failures.append("the reference abstract has no supply pins")
    print(f"outline: {outline['SIZE']}, origin {outline['ORIGIN']}, class {outline['CLASS']}")
    print(f"signal pins: {len(signal)}, with {sum(len(pins[name]['shapes']) for name in signal)} shapes")
    print(f"supply pins: {', '.join(sorted(supply))}, with "
          f"{sum(len(pins[name]['shapes']) for name in supply)} shapes")
    print(f"obstructions: {'equal' if obstruction == new_obstruction else 'differ'} (not compared)")

    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: {len(failures) - 40} more")
    if failures:
        return 1
    print("abstracts equal in outline, pins and supply pins")
    return 0


def describe(value):
    if isinstance(value, tuple):
        return f"{len(value)} shapes, first {value[0] if value else 'none'}"
    return str(value)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Missing, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
