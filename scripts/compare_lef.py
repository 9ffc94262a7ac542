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
    parser.add_argument("--new-outline", action="store_true",
                        help="the candidate has an outline of its own: size, pin positions and "
                             "obstructions may differ, pin names, directions, layers, sides and order not")
    arguments = parser.parse_args()

    outline, pins, obstruction = read_macro(arguments.reference)
    new_outline, new_pins, new_obstruction = read_macro(arguments.candidate)
    failures = []

    for key in outline:
        if arguments.new_outline and key == "SIZE":
            continue
        if outline[key] != new_outline[key]:
            failures.append(f"{key}: {outline[key]} in {arguments.reference}, {new_outline[key]} in the other")

    for name in sorted(set(pins) - set(new_pins)):
        failures.append(f"pin {name} is missing")
    for name in sorted(set(new_pins) - set(pins)):
        failures.append(f"pin {name} is new")
    for name in sorted(set(pins) & set(new_pins)):
        for key in ("DIRECTION", "USE", "SHAPE", "shapes"):
            if arguments.new_outline and key == "shapes":
                key = "layers"
                if layers(pins[name]) == layers(new_pins[name]):
                    continue
                failures.append(f"pin {name}: layers differ ({' '.join(layers(pins[name]))} against "
                                f"{' '.join(layers(new_pins[name]))})")
                continue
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
    if arguments.new_outline:
        print(f"outline: {new_outline['SIZE']} in {arguments.candidate}")
        reference_sides = sides(outline, pins)
        candidate_sides = sides(new_outline, new_pins)
        for side in ("west", "east", "south", "north", "inside"):
            names, new_names = reference_sides.get(side, []), candidate_sides.get(side, [])
            print(f"{side if side == 'inside' else side + ' edge'}: {len(names)} signal pins, {len(new_names)} in the other")
            if set(names) != set(new_names):
                moved = sorted(set(names) ^ set(new_names))
                failures.append(f"{side} edge: {len(moved)} pins not on it in both, first {moved[0]}")
            elif names != new_names:
                first = next(index for index, pair in enumerate(zip(names, new_names)) if pair[0] != pair[1])
                failures.append(f"{side} edge: order differs from pin {first} ({names[first]} against "
                                f"{new_names[first]})")
    print(f"obstructions: {'equal' if obstruction == new_obstruction else 'differ'} (not compared)")

    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: {len(failures) - 40} more")
    if failures:
        return 1
    if arguments.new_outline:
        print("abstracts equal in pin names, directions, layers, sides and order")
    else:
        print("abstracts equal in outline, pins and supply pins")
    return 0


def layers(pin):
    return sorted({shape[0] for shape in pin["shapes"]})


def sides(outline, pins):
    """Signal pins by die edge, each edge in order along it."""
    width, height = (float(value) for value in outline["SIZE"].replace("BY", " ").split())
    found = {}
    for name, pin in pins.items():
        if pin["USE"] in SUPPLY or not pin["shapes"]:
            continue
        x = sum(shape[1] + shape[3] for shape in pin["shapes"]) / 2 / len(pin["shapes"])
        y = sum(shape[2] + shape[4] for shape in pin["shapes"]) / 2 / len(pin["shapes"])
        edges = {"west": (x, y), "east": (width - x, y), "south": (y, x), "north": (height - y, x)}
        side, (distance, along) = min(edges.items(), key=lambda item: item[1][0])
        if distance > 0.5:
            side = "inside"
        found.setdefault(side, []).append((along, name))
    return {side: [name for _, name in sorted(entries)] for side, entries in found.items()}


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
