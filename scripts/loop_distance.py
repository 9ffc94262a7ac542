#!/usr/bin/env python3
# ============================================================================
# loop_distance.py: timing loop and equalizer output against the phase pins
# ============================================================================

import argparse
import collections
import math
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)")
RECT = re.compile(r"\+\s*LAYER\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(ASYNC_DFF|DFF|SDF)")
BOX = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
NOT_LOGIC = ("spare_", "clkbuf", "clkload", "cts", "sram_clock")
UNITS = ["u_adc_in", "u_eq", "u_tr", "u_bmu", "u_acs", "u_pm", "u_descr", "u_axi", "u_csr"]


class DistanceError(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def unit_of(name):
    head = re.split(r"[./]", plain(name).lstrip("\\"), maxsplit=1)[0]
    return head if head in UNITS else None


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lefs(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, outputs


def sections(path):
    found = collections.defaultdict(list)
    current = None
    units = None
    with open(path) as definition:
        for line in definition:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "REGIONS") and current is None:
                current = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif current:
                found[current].append(line)
    if units is None:
        raise DistanceError(f"{path}: no UNITS line")
    return units, found


def statements(lines):
    statement = []
    for line in lines:
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def read_def(path, sizes):
    units, found = sections(path)
    cells = {}
    for statement in statements(found["COMPONENTS"]):
        words = statement.split()
        place = PLACEMENT.search(statement)
        if len(words) < 3 or not place:
            continue
        name, master = words[1], words[2]
        x, y, orient = place.groups()
        if master not in sizes:
            raise DistanceError(f"{path}: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        cells[plain(name)] = (master, left + width / 2, bottom + height / 2, (left, bottom, left + width, bottom + height))

    pins = {}
    for statement in statements(found["PINS"]):
        name = PIN.match(statement)
        rect = RECT.search(statement)
        place = PLACEMENT.search(statement)
        if not (name and rect and place):
            continue
        x1, y1, x2, y2 = (int(value) for value in rect.groups())
        dx, dy = transform((x1 + x2) / 2, (y1 + y2) / 2, place.group(3))
        pins[plain(name.group(1))] = ((int(place.group(1)) + dx) / units, (int(place.group(2)) + dy) / units)

    nets = []
    for statement in statements(found["NETS"]):
        head = statement.split("+", 1)[0]
        nets.append([(plain(inst), pin) for inst, pin in CONNECTION.findall(head)])

    regions = {}
    for statement in statements(found["REGIONS"]):
        name = PIN.match(statement)
        boxes = BOX.findall(statement.split("+", 1)[0])
        if not (name and boxes):
            raise DistanceError(f"{path}: region line '{statement}' not read")
        regions[name.group(1)] = [tuple(int(value) / units for value in box) for box in boxes]
    return cells, pins, nets, regions


# ----------------------------------------------------------------------------
# Cell groups
# ----------------------------------------------------------------------------

# Unnamed logic takes the unit that most of the named cells it reaches
# forward through other unnamed logic belong to, as in the Vt table by unit.
def attribute(cells, nets, outputs):
    loads = collections.defaultdict(list)
    for connections in nets:
        drivers = [inst for inst, pin in connections
                   if inst != "PIN" and inst in cells and pin in outputs.get(cells[inst][0], ())]
        sinks = [inst for inst, pin in connections
                 if inst == "PIN" or (inst in cells and pin not in outputs.get(cells[inst][0], ()))]
        for driver in drivers:
            loads[driver].extend(sinks)

    owner = {}
    for name, (master, *_) in cells.items():
        if PHYSICAL.match(master) or name.startswith(NOT_LOGIC) or unit_of(name):
            continue
        found = collections.Counter()
        seen = set()
        pending = [name]
        while pending and len(seen) < 4000:
            inst = pending.pop()
            if inst in seen:
                continue
            seen.add(inst)
            for load in loads.get(inst, []):
                if load == "PIN":
                    found["ports"] += 1
                elif unit_of(load):
                    found[unit_of(load)] += 1
                elif not load.startswith(NOT_LOGIC) and not PHYSICAL.match(cells[load][0]):
                    pending.append(load)
        if found:
            owner[name] = found.most_common(1)[0][0]
    return owner


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def inside(box, rects):
    return any(box[0] >= rect[0] and box[1] >= rect[1] and box[2] <= rect[2] and box[3] <= rect[3]
               for rect in rects)


def check_region(args, cells, regions, phase_centre):
    if not args.region:
        raise DistanceError("no region is named (the first entry of UNIT_REGIONS)")
    if args.max_distance is None:
        raise DistanceError("no distance bound is set (LOOP_DISTANCE_MAX)")
    if args.region not in regions:
        raise DistanceError(f"{args.definition}: no region {args.region} in {', '.join(sorted(regions)) or 'REGIONS'}")
    rects = regions[args.region]
    registers = {name: cell for name, cell in cells.items()
                 if unit_of(name) == args.unit and REGISTER.match(cell[0])}
    if not registers:
        raise DistanceError(f"{args.definition}: no register of {args.unit}")
    outside = sorted(name for name, cell in registers.items() if not inside(cell[3], rects))
    copies = sum(1 for name in registers if "_clone" in name)
    centre = centroid([(x, y) for _, x, y, _ in registers.values()])
    distance = math.dist(centre, phase_centre)

    lines = [args.definition, "",
             "Region " + args.region + ": " + ", ".join(f"({rect[0]:.2f}, {rect[1]:.2f}) to ({rect[2]:.2f}, "
                                                        f"{rect[3]:.2f}) um" for rect in rects),
             f"Registers of {args.unit}: {len(registers)}, {copies} of them copies, "
             f"{len(registers) - len(outside)} inside the region, {len(outside)} outside",
             f"Register centroid ({centre[0]:.1f}, {centre[1]:.1f}) um, phase code pins ({phase_centre[0]:.1f}, "
             f"{phase_centre[1]:.1f}) um, {distance:.1f} um apart (at most {args.max_distance:g} um)", ""]
    misses = []
    for name in outside[:10]:
        _, x, y, _ = registers[name]
        lines.append(f"check-loop-region: {name} at ({x:.2f}, {y:.2f}) um is outside the region {args.region}")
    if outside:
        misses.append(f"{len(outside)} of {len(registers)} registers outside the region {args.region}")
    if distance > args.max_distance:
        misses.append(f"register centroid {distance:.1f} um from the phase code pins, more than "
                      f"{args.max_distance:g} um")
    lines += [f"check-loop-region: {miss}" for miss in misses]
    lines.append(f"check-loop-region: FAIL, {len(misses)} of the loop targets missed" if misses else
                 f"check-loop-region: pass, {len(registers)} registers inside {args.region}, {distance:.1f} um "
                 "from the pins")
    return lines, bool(misses)


def main():
    parser = argparse.ArgumentParser(description="Distance of the timing loop from the phase code pins")
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--unit", default="u_tr", help="instance prefix of the timing loop")
    parser.add_argument("--pins", default="phase_code[", help="port name prefix of the phase code")
    parser.add_argument("--outputs", default="u_eq.y0[ u_eq.y1[",
                        help="name prefixes of the equalizer output registers")
    parser.add_argument("--out", required=True)
    parser.add_argument("--region", help="check that every register of the loop lies in this region")
    parser.add_argument("--max-distance", type=float, help="with --region, bound of the register centroid's "
                                                           "distance from the pins (um)")
    args = parser.parse_args()
    checking = args.region is not None

    try:
        sizes, outputs = read_lefs(args.lef)
        cells, pins, nets, regions = read_def(args.definition, sizes)

        phase = [point for name, point in pins.items() if name.startswith(args.pins)]
        if not phase:
            raise DistanceError(f"{args.definition}: no port starts with {args.pins}")

        if checking:
            lines, missed = check_region(args, cells, regions, centroid(phase))
            with open(args.out, "w") as out:
                out.write("\n".join(lines) + "\n")
            print("\n".join(lines))
            sys.exit(1 if missed else 0)

        # Copies of the loop's registers keep its name and are placed among
        # its own loads, so they count with it.
        loop = {name: cell for name, cell in cells.items() if unit_of(name) == args.unit}
        if not loop:
            raise DistanceError(f"{args.definition}: no cell of {args.unit}")
        copies = [name for name in loop if "_clone" in name]

        prefixes = tuple(args.outputs.split())
        registers = {name: cell for name, cell in cells.items()
                     if name.startswith(prefixes) and "_inverter" not in name}
        equalizer = {name: cell for name, cell in registers.items() if "_clone" not in name}
        equalizer_copies = {name: cell for name, cell in registers.items() if "_clone" in name}
        if not equalizer:
            raise DistanceError(f"{args.definition}: no register starts with {args.outputs}")

        owner = attribute(cells, nets, outputs)
        logic = {name: cells[name] for name, unit in owner.items() if unit == args.unit}
    except (DistanceError, OSError, ValueError) as error:
        sys.exit(f"{'check-loop-region' if checking else 'loop-distance'}: {error}")

    phase_centre = centroid(phase)
    rows = []

    def add(label, group):
        centre = centroid([(x, y) for _, x, y, _ in group.values()])
        distance = math.dist(centre, phase_centre)
        manhattan = abs(centre[0] - phase_centre[0]) + abs(centre[1] - phase_centre[1])
        rows.append([label, str(len(group)), f"{centre[0]:.1f}", f"{centre[1]:.1f}", f"{distance:.1f}",
                     f"{manhattan:.1f}"])
        return centre

    loop_centre = add(f"{args.unit} named cells", loop)
    add(f"{args.unit} with its logic", {**loop, **logic})
    equalizer_centre = add("equalizer outputs", equalizer)
    if equalizer_copies:
        add("equalizer output copies", equalizer_copies)

    header = ["Cells", "Count", "x (um)", "y (um)", "To pins (um)", "Manhattan (um)"]
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    format_row = lambda row: "  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                                       for index, (cell, width) in enumerate(zip(row, widths)))
    lines = [args.definition, "",
             f"Phase code pins: {len(phase)}, centre at ({phase_centre[0]:.1f}, {phase_centre[1]:.1f}) um", "",
             format_row(header), "  ".join("-" * width for width in widths)]
    lines += [format_row(row) for row in rows]
    lines += ["",
              f"Named cells are the registers, output inverters, clock gates and {len(copies)} register copies "
              f"whose names start with {args.unit}. With its logic adds {len(logic)} unnamed cells, repair "
              f"buffers included, that feed mostly {args.unit} cells.",
              f"Timing loop to equalizer outputs: {math.dist(loop_centre, equalizer_centre):.1f} um."]

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
