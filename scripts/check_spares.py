#!/usr/bin/env python3
# ============================================================================
# check_spares.py: spare cells of a routed layout against the plan
# ============================================================================

import argparse
import re
import sys
from collections import Counter

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
TIE_PINS = {"high": "H", "low": "L"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Spare flops take the root clock of their region's registers
CLOCK_PORTS = {"axi": "axi_clk"}
DEFAULT_CLOCK_PORT = "clk"


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def pairs(text, width):
    words = text.split()
    if len(words) % width:
        raise ValueError(f"'{text}' is not a list of {width}-word entries")
    return [words[index:index + width] for index in range(0, len(words), width)]


def group_cells(base, extra, region, flops):
    cells = {}
    for master, count in pairs(base, 2):
        cells[master] = cells.get(master, 0) + int(count)
    for extra_region, master, count in pairs(extra, 3):
        if extra_region == region and bool(SCAN_FLOP.match(master)) == flops:
            cells[master] = cells.get(master, 0) + int(count)
    return cells


def planned_spares(args):
    """Name to (master, group, role), named as the placement stage names them."""
    tie_high, tie_low = args.ties.split()
    plan = {}
    for region, groups in pairs(args.groups, 2):
        for group in range(int(groups)):
            prefix = f"spare_{region}_{group}"
            plan[f"{prefix}_tie_high"] = (tie_high, prefix, "tie")
            plan[f"{prefix}_tie_low"] = (tie_low, prefix, "tie")
            for flops, base in ((True, args.flops), (False, args.logic)):
                for master, count in group_cells(base, args.extra, region, flops).items():
                    kind = master.split("_")[0].lower()
                    for index in range(count):
                        plan[f"{prefix}_{kind}_{index}"] = (master, prefix, "flop" if flops else "logic")
    return plan


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lefs(paths):
    """Input and output signal pins of each cell."""
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells.setdefault(words[1], {"inputs": set(), "outputs": set()})
            elif cell is not None and words[0] == "PIN":
                pin = words[1]
            elif pin is not None and words[0] == "DIRECTION":
                cell["inputs" if words[1] == "INPUT" else "outputs"].add(pin)
            elif pin is not None and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                cell["inputs"].discard(pin)
                cell["outputs"].discard(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not cells:
        raise ValueError("no cell found in the LEF files")
    return cells


def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if found is None:
        raise ValueError(f"{path} has no {name} section")
    return found.group(1)


def read_def(path, with_nets):
    """Components with their places, and the pins of every net."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units is None:
        raise ValueError(f"{path} gives no database units")
    design = {"units": int(units.group(1)), "components": {}, "nets": {}, "uses": {}, "pin_nets": {}}

    for entry in section(text, "COMPONENTS", path).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        design["components"][words[1]] = {
            "master": words[2],
            "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
        }
    if not design["components"]:
        raise ValueError(f"{path} has no component")

    if with_nets:
        for entry in section(text, "NETS", path).split(";"):
            head = re.match(r"\s*-\s+(\S+)(.*?)(?=\+|$)", entry, re.S)
            if head is None:
                continue
            net = head.group(1)
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))
            design["nets"][net] = pins
            use = re.search(r"\+\s+USE\s+(\w+)", entry)
            design["uses"][net] = use.group(1) if use else "SIGNAL"
            for instance, pin in pins:
                design["pin_nets"][(instance, pin)] = net
    return design


# ----------------------------------------------------------------------------
# Net tracing
# ----------------------------------------------------------------------------

def driver_of(design, cells, net):
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN":
            return instance, pin
        master = design["components"].get(instance, {}).get("master")
        if master in cells and pin in cells[master]["outputs"]:
            return instance, pin
    return None


def loads_of(design, cells, net, source):
    loads = []
    for instance, pin in design["nets"].get(net, []):
        if (instance, pin) == source:
            continue
        master = design["components"].get(instance, {}).get("master")
        if instance == "PIN" or (master in cells and pin in cells[master]["inputs"]):
            loads.append((instance, pin))
    return loads


def root_port(design, cells, net):
    """The port that drives a net through buffers and an even number of inverters."""
    seen = set()
    inversions = 0
    while net is not None and net not in seen:
        seen.add(net)
        driver = driver_of(design, cells, net)
        if driver is None:
            return None, f"{net} has no driver"
        instance, pin = driver
        if instance == "PIN":
            return (pin, None) if inversions % 2 == 0 else (None, f"{pin} inverted")
        master = design["components"][instance]["master"]
        inputs = sorted(cells[master]["inputs"])
        if not REPEATER.match(master) or len(inputs) != 1:
            return None, f"driven by {instance} ({master})"
        inversions += 1 if INVERTER.match(master) else 0
        net = design["pin_nets"].get((instance, inputs[0]))
    return None, "no driver"


def scan_link(design, cells, name, pin):
    """Where a spare flop's output leads, through single-load hold buffers."""
    net = design["pin_nets"].get((name, pin))
    buffers = 0
    while True:
        if net is None:
            return None, buffers
        loads = loads_of(design, cells, net, (name, pin))
        if len(loads) != 1:
            return f"{len(loads)} loads on {net}", buffers
        instance, load_pin = loads[0]
        if instance == "PIN":
            return (None if load_pin.startswith("scan_out") else f"drives port {load_pin}"), buffers
        master = design["components"][instance]["master"]
        if SCAN_FLOP.match(master) and load_pin == "SI":
            return None, buffers
        outputs = sorted(cells[master]["outputs"])
        if not BUFFER.match(master) or len(outputs) != 1:
            return f"drives {instance} {load_pin} ({master})", buffers
        name, pin = instance, outputs[0]
        net = design["pin_nets"].get((name, pin))
        buffers += 1


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_plan(plan, routed, differences):
    spares = {name: part for name, part in routed["components"].items() if name.startswith("spare_")}
    for name in sorted(set(plan) - set(spares)):
        differences.append(f"{name}: planned {plan[name][0]}, missing")
    for name in sorted(set(spares) - set(plan)):
        differences.append(f"{name}: {spares[name]['master']}, not planned")
    for name in sorted(set(plan) & set(spares)):
        if spares[name]["master"] != plan[name][0]:
            differences.append(f"{name}: {spares[name]['master']}, planned {plan[name][0]}")
    return spares


def check_places(spares, placed, units, differences):
    placed_spares = {name: part for name, part in placed["components"].items() if name.startswith("spare_")}
    for name in sorted(set(placed_spares) - set(spares)):
        differences.append(f"{name}: placed, missing after routing")
    for name in sorted(set(spares) & set(placed_spares)):
        before, after = placed_spares[name], spares[name]
        if before["master"] != after["master"]:
            differences.append(f"{name}: resized from {before['master']} to {after['master']}")
        if after["place"] is None:
            differences.append(f"{name}: not placed")
        elif before["place"] != after["place"]:
            x0, y0, orient0 = before["place"]
            x1, y1, orient1 = after["place"]
            differences.append(f"{name}: moved from ({x0 / units:.3f}, {y0 / units:.3f}) {orient0} "
                               f"to ({x1 / units:.3f}, {y1 / units:.3f}) {orient1}")


def check_pool(plan, pool, differences):
    """The settings give the specification's pool of cells and flops."""
    words = pool.split()
    if len(words) != 2 or not all(word.isdigit() for word in words):
        raise ValueError(f"the pool '{pool}' is not 'CELLS FLOPS' (SPARE_POOL)")
    cells, flops = (int(word) for word in words)
    planned_flops = sum(1 for _, _, role in plan.values() if role == "flop")
    if len(plan) != cells or planned_flops != flops:
        differences.append(f"pool: the settings plan {len(plan)} cells and {planned_flops} flops, "
                           f"the pool has {cells} and {flops}")


def check_flavour(spares, flavour, differences):
    for name in sorted(spares):
        found = FLAVOUR.search(spares[name]["master"])
        if found is None or found.group(1) != flavour:
            differences.append(f"{name}: {spares[name]['master']}, not of the {flavour} flavour")


def tie_net(routed, prefix, level):
    return routed["pin_nets"].get((f"{prefix}_tie_{level}", TIE_PINS[level]))


def check_pins(plan, spares, routed, cells, differences):
    """Every spare pin joins the net that the placement stage gave it."""
    links = Counter()
    for name in sorted(spares):
        if name not in plan or spares[name]["master"] not in cells:
            if name in plan:
                differences.append(f"{name}: {spares[name]['master']} has no LEF view")
            continue
        master, prefix, role = plan[name]
        pins = cells[spares[name]["master"]]
        net_of = {pin: routed["pin_nets"].get((name, pin)) for pin in pins["inputs"] | pins["outputs"]}

        if role == "tie":
            level = "high" if name.endswith("_high") else "low"
            net = net_of.get(TIE_PINS[level])
            if net is None:
                differences.append(f"{name}: output open")
                continue
            for instance, pin in routed["nets"][net]:
                if instance == "PIN" or plan.get(instance, (None, None))[1] != prefix:
                    differences.append(f"{name}: tie net {net} also reaches {instance} {pin}")
            continue

        if role == "logic":
            level = "high" if re.match(r"^(NAND|AOI)", master) else "low"
            expected = tie_net(routed, prefix, level)
            for pin in sorted(pins["inputs"]):
                if net_of[pin] is None or net_of[pin] != expected:
                    differences.append(f"{name}: {pin} on {net_of[pin] or 'no net'}, not the {level} tie net of {prefix}")
            for pin in sorted(pins["outputs"]):
                if net_of[pin] is not None:
                    differences.append(f"{name}: output {pin} drives {net_of[pin]}")
            continue

        # Flops. The shift mode's hold repair may buffer a chain link, so QN
        # may reach the next SI or scan_out port through buffers that each
        # have one load, and through nothing else.
        expected = tie_net(routed, prefix, "low")
        if net_of.get("D") is None or net_of["D"] != expected:
            differences.append(f"{name}: D on {net_of.get('D') or 'no net'}, not the low tie net of {prefix}")

        region = prefix.split("_", 1)[1].rsplit("_", 1)[0]
        clock_port = CLOCK_PORTS.get(region, DEFAULT_CLOCK_PORT)
        net = net_of.get("CLK")
        port, reason = root_port(routed, cells, net) if net else (None, "no net")
        if net is not None and routed["uses"].get(net) != "CLOCK":
            differences.append(f"{name}: CLK on {net}, not a clock net")
        if port != clock_port:
            differences.append(f"{name}: CLK not fed from {clock_port} by the tree ({reason or 'from ' + port})")

        net = net_of.get("SE")
        port, reason = root_port(routed, cells, net) if net else (None, "no net")
        if port != "scan_en":
            differences.append(f"{name}: SE not on the scan_en tree ({reason or 'from ' + port})")

        if net_of.get("SI") is None:
            differences.append(f"{name}: SI open")
        problem, buffers = scan_link(routed, cells, name, "QN")
        if net_of.get("QN") is None:
            differences.append(f"{name}: QN open")
        elif problem:
            differences.append(f"{name}: QN {problem}, not only the next scan link")
        else:
            links[buffers] += 1
    return links


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare cells of a routed DEF against the planned pool and the placed DEF.")
    parser.add_argument("--def", dest="routed", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--logic", required=True)
    parser.add_argument("--flops", default="")
    parser.add_argument("--extra", default="")
    parser.add_argument("--ties", required=True)
    parser.add_argument("--pool", required=True, help="cells and flops of the pool, ties included")
    parser.add_argument("--flavour", required=True, help="threshold flavour of every spare (R, L or SL)")
    args = parser.parse_args()

    differences = []
    try:
        plan = planned_spares(args)
        check_pool(plan, args.pool, differences)
        cells = read_lefs(args.lef)
        routed = read_def(args.routed, with_nets=True)
        placed = read_def(args.placed, with_nets=False)
    except (OSError, ValueError, AttributeError) as error:
        print(f"spares: FAIL, {error}")
        return 1
    if not plan:
        print("spares: FAIL, the settings plan no spare cell")
        return 1

    spares = check_plan(plan, routed, differences)
    check_flavour(spares, args.flavour, differences)
    check_places(spares, placed, routed["units"], differences)
    links = check_pins(plan, spares, routed, cells, differences)

    flops = sum(1 for _, _, role in plan.values() if role == "flop")
    groups = sum(int(count) for _, count in pairs(args.groups, 2))
    differing = {line.split(":")[0] for line in differences} - {"pool"}
    as_planned = len(set(spares) & set(plan) - differing)
    for line in differences:
        print(f"spares: {line}")
    if differences:
        print(f"spares: FAIL, {as_planned} of {len(plan)} as planned in {groups} groups, "
              f"{len(differing)} spares differ ({len(differences)} differences)")
        return 1
    chain = ", ".join(f"{count} through {buffers}" for buffers, count in sorted(links.items()))
    print(f"spares: {len(plan)} of {len(plan)} as planned in {groups} groups, {flops} flops, as in the pool, "
          f"all {args.flavour} (QN to the next scan link through hold buffers: {chain})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
