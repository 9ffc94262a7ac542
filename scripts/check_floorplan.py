#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: floorplan, pin and scan chain targets on a placed DEF
# ============================================================================

import argparse
import re
import sys
import tomllib

WEST, EAST, NORTH, SOUTH = "west", "east", "north", "south"
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
              "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lefs(paths):
    """Cell sizes, classes, pin directions and the signal pin side of blocks."""
    cells = {}
    layers = {}
    sites = {}
    for path in paths:
        cell = None
        pin = None
        layer = None
        site = None
        in_port = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "SITE" and cell is None:
                site = words[1]
            elif key == "SIZE" and cell is None and site:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif key == "LAYER" and cell is None and len(words) > 1:
                layer = words[1]
            elif key == "DIRECTION" and cell is None and layer:
                layers[layer] = words[1]
            elif key == "MACRO":
                cell = {"pins": {}, "class": "", "size": (0.0, 0.0), "pin_x": []}
                cells[words[1]] = cell
            elif cell is None:
                continue
            elif key == "CLASS" and pin is None:
                cell["class"] = " ".join(words[1:]).rstrip(" ;")
            elif key == "SIZE":
                cell["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL"}
                cell["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "PORT":
                in_port = True
            elif key == "RECT" and in_port and pin is not None and pin["use"] == "SIGNAL":
                cell["pin_x"].append((float(words[1]) + float(words[3])) / 2)
            elif key == "END" and len(words) > 1 and pin is not None and words[1] in cell["pins"]:
                pin = None
                in_port = False
            elif key == "END" and len(words) == 1:
                in_port = False
    return cells, layers, sites


def read_def(path):
    """Die, rows, components, pins, nets and blockages of a DEF."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units, "rows": [], "components": {}, "pins": {}, "nets": {},
              "blockages": [], "wire_layers": set()}

    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((site, int(x) / units, int(y) / units, int(count_x), int(count_y),
                               int(step_x) / units, int(step_y) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        component = {"master": master, "status": None}
        if place:
            status, x, y, orient = place.groups()
            component.update(status=status, x=int(x) / units, y=int(y) / units, orient=orient)
        design["components"][name] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        pin = {"net": words[4] if len(words) > 4 and words[2] == "+" and words[3] == "NET" else name}
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pin["use"] = use.group(1) if use else "SIGNAL"
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        pin["direction"] = direction.group(1) if direction else "INPUT"
        pin["layers"] = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        rect = re.search(r"\+\s+LAYER\s+\S+\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if place and rect:
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            x0, y0, x1, y1 = (int(value) / units for value in rect.groups())
            pin["centre"] = (x + (x0 + x1) / 2, y + (y0 + y1) / 2)
        design["pins"].setdefault(name, []).append(pin)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        head = entry.split("+")[0]
        design["nets"][name] = [(unescape(inst), pin)
                                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
            design["wire_layers"].add(layer)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        if "PLACEMENT" not in entry:
            continue
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if rect:
            design["blockages"].append(tuple(int(value) / units for value in rect.groups()))
    return design


def unescape(name):
    return name.replace("\\", "")


def read_netlist_cells(path):
    """Instance masters of the synthesized netlist."""
    masters = []
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            masters.append(match.group(1))
    return masters


def read_port_edges(path):
    """Edge of each port from the port table of the interface document."""
    edges = {}
    for line in open(path):
        match = re.match(r"^``(\w+)``\s+\d+\s+(in|out)\s+(west|east|north|south)\s", line)
        if match:
            edges[match.group(1)] = match.group(3)
    return edges


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def overlaps(a, b, margin=1e-6):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def box_of(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def edge_of(point, die, tolerance=0.5):
    x, y = point
    if abs(x - die[0]) < tolerance:
        return WEST
    if abs(x - die[2]) < tolerance:
        return EAST
    if abs(y - die[1]) < tolerance:
        return SOUTH
    if abs(y - die[3]) < tolerance:
        return NORTH
    return "inside"


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def row_boxes(design, sites):
    """Outline of each row, from its site and repeat counts."""
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width, height = sites[site]
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return boxes


def check_outline(design, cells, rows, synthesized, args, failures):
    die = design["die"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    if abs(die_width / die_height - args.aspect) > 0.001 * args.aspect:
        failures.append(f"die aspect {die_width / die_height:.4f}, expected {args.aspect}")
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    if max(margins) - min(margins) > 0.001:
        failures.append(f"core margins differ: west {margins[0]:.3f}, south {margins[1]:.3f}, "
                        f"east {margins[2]:.3f}, north {margins[3]:.3f} um")

    # Starting utilization: the synthesized cells and the macros over the core.
    # The core height is rounded up to a whole row, so it may fall short of the
    # target by the area of one row of the core width. A layout that must keep
    # an outline fixed earlier (--outline) is held to that outline instead.
    start_area = sum(cells[m]["size"][0] * cells[m]["size"][1] for m in synthesized if m in cells)
    start = 100 * start_area / core_area
    row_share = 100 * (core[2] - core[0]) * (rows[0][3] - rows[0][1]) / core_area
    if args.outline:
        width, height = (float(value) for value in args.outline.split("x"))
        if abs(die_width - width) > 0.001 or abs(die_height - height) > 0.001:
            failures.append(f"die {die_width:.3f} x {die_height:.3f} um, the fixed outline is {width} x {height} um")
    elif not args.utilization - row_share - 0.05 <= start <= args.utilization + 0.05:
        failures.append(f"starting utilization {start:.2f}%, target {args.utilization}%")

    # Placed utilization: every placed cell, tap and macro over the core. On
    # a routed layout the fill and decaps are left out.
    placed_area = sum(cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1]
                      for c in design["components"].values()
                      if c["master"] in cells and c["master"] not in args.fill)
    placed = 100 * placed_area / core_area
    if placed > args.placed_utilization:
        failures.append(f"placed utilization {placed:.2f}%, above {args.placed_utilization}%")
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in cells})
    if unknown:
        failures.append(f"cells without a LEF: {', '.join(unknown[:5])}")
    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, die {die_width:.3f} x {die_height:.3f} um, "
          f"starting utilization {start:.2f}%, placed {placed:.2f}%")
    return core


def check_macros(design, cells, rows, core, args, failures):
    macros = {name: c for name, c in design["components"].items()
              if cells.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    if len(macros) != 4:
        failures.append(f"{len(macros)} macros, expected 4")
        return
    boxes = {name: box_of(c, cells) for name, c in macros.items()}

    for name, component in macros.items():
        if component["status"] not in ("FIXED", "FIRM"):
            failures.append(f"macro {name} is {component['status']}, not fixed")
        box = boxes[name]
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            failures.append(f"macro {name} lies outside the core")

    # Two columns of two, with the signal pins of each facing the channel
    columns = {}
    for name, box in boxes.items():
        columns.setdefault(round(box[0], 3), []).append(name)
    if len(columns) != 2 or any(len(names) != 2 for names in columns.values()):
        failures.append("macros do not form two columns of two")
        return
    west_x, east_x = sorted(columns)
    west, east = columns[west_x], columns[east_x]
    channel = boxes[east[0]][0] - boxes[west[0]][2]
    if channel < args.channel - 0.001:
        failures.append(f"channel {channel:.3f} um wide, at least {args.channel} um needed")
    for side, names in ((EAST, west), (WEST, east)):
        for name in names:
            component = macros[name]
            width = cells[component["master"]]["size"][0]
            pin_x = cells[component["master"]]["pin_x"]
            left = sum(1 for x in pin_x if x < width / 2) > len(pin_x) / 2
            mirrored = component["orient"] in ("FN", "S")
            facing = WEST if left != mirrored else EAST
            if component["orient"] not in ("N", "FN") or facing != side:
                failures.append(f"macro {name} is {DEF_ORIENT.get(component['orient'], component['orient'])} "
                                f"with its pins facing {facing}, the channel is to the {side}")

    for names in (west, east):
        lower, upper = sorted(names, key=lambda n: boxes[n][1])
        gap = boxes[upper][1] - boxes[lower][3]
        if abs(gap - args.spacing) > 0.05:
            failures.append(f"macros {lower} and {upper} are {gap:.3f} um apart, not {args.spacing}")

    cluster = (min(b[1] for b in boxes.values()), max(b[3] for b in boxes.values()))
    if args.cluster == "low":
        offset = cluster[0] - core[1]
        if not -0.001 <= offset <= 0.05:
            failures.append(f"macro cluster is {offset:.3f} um above the core's lower edge")
    else:
        offset = (cluster[0] + cluster[1]) / 2 - (core[1] + core[3]) / 2
        if abs(offset) > 0.05:
            failures.append(f"macro cluster centre is {offset:.3f} um off the core centre")

    # Keep-outs: no row and no standard cell within a halo of any macro, and a
    # placement blockage over each macro and its halo
    for name, box in boxes.items():
        halo = (box[0] - args.halo, box[1] - args.halo, box[2] + args.halo, box[3] + args.halo)
        for row_box in rows:
            if overlaps(halo, row_box):
                failures.append(f"a row at ({row_box[0]:.3f}, {row_box[1]:.3f}) enters the halo of {name}")
                break
        for other, component in design["components"].items():
            if other in macros or component["status"] is None:
                continue
            if overlaps(halo, box_of(component, cells)):
                failures.append(f"cell {other} lies in the halo of {name}")
                break
        inner = (max(halo[0], core[0]), max(halo[1], core[1]), min(halo[2], core[2]), min(halo[3], core[3]))
        if not any(b[0] <= inner[0] + 1e-3 and b[1] <= inner[1] + 1e-3 and
                   b[2] >= inner[2] - 1e-3 and b[3] >= inner[3] - 1e-3 for b in design["blockages"]):
            failures.append(f"no placement blockage covers {name} and its halo")
        for other, other_box in boxes.items():
            if other < name and overlaps(box, other_box):
                failures.append(f"macros {name} and {other} overlap")


def check_pins(design, edges, layers, args, failures):
    die = design["die"]
    top = int(args.max_layer.lstrip("M"))
    places = {}
    for name, pins in design["pins"].items():
        signal = [p for p in pins if p["use"] not in ("POWER", "GROUND")]
        if not signal:
            continue
        for pin in signal:
            if "centre" not in pin:
                failures.append(f"pin {name} is not placed")
                continue
            side = edge_of(pin["centre"], die)
            places[name] = (side, pin["centre"], tuple(pin["layers"]))
            expected = edges.get(bus_of(name))
            if side in (NORTH, SOUTH):
                failures.append(f"signal pin {name} is on the {side} edge")
            elif expected is None:
                failures.append(f"pin {name} has no edge in the interface document")
            elif side != expected:
                failures.append(f"pin {name} is on the {side} edge, the interface puts it {expected}")
            for layer in pin["layers"]:
                if layers.get(layer) != "HORIZONTAL" and side in (WEST, EAST):
                    failures.append(f"pin {name} is on {layer}, not a horizontal layer")
                if re.match(r"^M\d+$", layer) and int(layer[1:]) > top:
                    failures.append(f"pin {name} is on {layer}, above {args.max_layer}")

    # Each bus in bit order, with no other pin on its layer between its bits
    buses = {}
    for name, (side, centre, pin_layers) in places.items():
        buses.setdefault((bus_of(name), side, pin_layers), []).append((bit_of(name), centre[1], name))
    for (bus, side, pin_layers), bits in buses.items():
        if len(bits) < 2:
            continue
        by_bit = [y for _, y, _ in sorted(bits)]
        if by_bit != sorted(by_bit) and by_bit != sorted(by_bit, reverse=True):
            failures.append(f"bus {bus} is not in bit order along the {side} edge")
        low, high = min(by_bit), max(by_bit)
        intruders = [n for n, (s, c, l) in places.items()
                     if s == side and l == pin_layers and bus_of(n) != bus and low < c[1] < high]
        if intruders:
            failures.append(f"bus {bus} is split by {intruders[0]}")


def check_layers(design, limits, args, failures):
    top = int(limits["routing"]["top_layer"].lstrip("M"))
    if int(args.max_layer.lstrip("M")) > top:
        failures.append(f"signal routing reaches {args.max_layer}, the limit is {limits['routing']['top_layer']}")
    for layer in sorted(design["wire_layers"]):
        if re.match(r"^M\d+$", layer) and int(layer[1:]) > top:
            failures.append(f"a signal net is routed on {layer}")


def check_chains(design, cells, args, failures):
    components = design["components"]
    pin_nets = {}
    loads = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_nets[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = cells.get(components.get(inst, {}).get("master"), {"pins": {}})
            if master["pins"].get(pin, {}).get("direction") == "INPUT":
                loads.setdefault(net, []).append((inst, pin))

    def output_net(inst):
        master = cells[components[inst]["master"]]
        for pin, info in master["pins"].items():
            if info["direction"] == "OUTPUT" and (inst, pin) in pin_nets:
                return pin_nets[(inst, pin)]
        return None

    def next_stops(net):
        """Scan inputs and scan outputs that a net reaches through buffers."""
        stops = []
        queue, seen = [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    stops.append(("out", pin))
            for inst, pin in loads.get(current, []):
                master = components[inst]["master"]
                if SCAN_FLOP.match(master) and pin == "SI":
                    stops.append(("flop", inst))
                elif PASS_THROUGH.match(master):
                    queue.append(output_net(inst))
        return stops

    def clock_port(inst):
        net = pin_nets.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = None
            for other, pin in design["nets"].get(net, []):
                if other == "PIN":
                    return pin
                info = cells.get(components[other]["master"], {"pins": {}})["pins"].get(pin, {})
                if info.get("direction") == "OUTPUT":
                    driver = other
            if driver is None:
                return None
            master = components[driver]["master"]
            if master.startswith("ICG"):
                net = pin_nets.get((driver, "CLK"))
            elif PASS_THROUGH.match(master):
                net = pin_nets.get((driver, "A"))
            else:
                return None
        return None

    flops = {name for name, c in components.items() if SCAN_FLOP.match(c["master"])}
    seen = {}
    lengths = {}
    for chain in range(args.chains):
        port = f"scan_in[{chain}]"
        if port not in design["pins"]:
            failures.append(f"no port {port}")
            continue
        net = design["pins"][port][0]["net"]
        length = 0
        domains = set()
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                failures.append(f"chain {chain} branches or ends after {length} flops "
                                f"({len(stops)} next stops)")
                break
            kind, name = stops[0]
            if kind == "out":
                if name != f"scan_out[{chain}]":
                    failures.append(f"chain {chain} ends at {name}")
                break
            if name in seen:
                failures.append(f"flop {name} is in chains {seen[name]} and {chain}")
                break
            seen[name] = chain
            domains.add(clock_port(name))
            length += 1
            net = output_net(name)
        lengths[chain] = length
        expected = {"axi_clk"} if chain == args.chains - 1 else {"clk"}
        if domains - expected:
            failures.append(f"chain {chain} holds flops clocked from {sorted(map(str, domains - expected))}")

    missing = flops - set(seen)
    if missing:
        failures.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    core_lengths = [lengths[c] for c in range(args.chains - 1) if c in lengths]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        failures.append(f"chains 0 to {args.chains - 2} are unbalanced: {core_lengths}")
    print("chains " + ", ".join(f"{c}: {n}" for c, n in sorted(lengths.items())))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, before scan")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--placed-utilization", type=float, required=True)
    parser.add_argument("--cluster", choices=("centre", "low"), default="centre",
                        help="the SRAM cluster centred in the core height or on its lower edge")
    parser.add_argument("--outline", help="fixed die size WIDTHxHEIGHT in um, in place of the starting utilization")
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--spacing", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--max-layer", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--fill", nargs="+", default=[], help="fill and decap cells of a routed layout")
    args = parser.parse_args()

    cells, layers, sites = read_lefs(args.lef)
    design = read_def(args.def_file)
    synthesized = read_netlist_cells(args.netlist)
    edges = read_port_edges(args.interface)
    with open(args.limits, "rb") as file:
        limits = tomllib.load(file)
    if not edges:
        print(f"FAIL no port table in {args.interface}")
        return 1

    failures = []
    rows = row_boxes(design, sites)
    core = check_outline(design, cells, rows, synthesized, args, failures)
    check_macros(design, cells, rows, core, args, failures)
    check_pins(design, edges, layers, args, failures)
    check_layers(design, limits, args, failures)
    check_chains(design, cells, args, failures)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("floorplan and scan checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
