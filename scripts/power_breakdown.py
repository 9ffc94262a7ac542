#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py: sign-off power by class and by unit
# ============================================================================

import argparse
import collections
import csv
import gzip
import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as gates

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
HOLD_BUFFER = re.compile(r"^hold\d+$")
SPARE = re.compile(r"^spare_")
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ACTIVITY = re.compile(r'^set\s+"::so::activity\((.+)\)"\s+\{(\S+)\s+(\S+)\}\s*$')
CLOCK_PORT = re.compile(r"^\s*create_clock\s.*\[get_ports\s+\{?([^}\]\s]+)\}?\s*\]")
LIBRARIES = re.compile(r'^set\s+::so::libs\s+\[list\s+(.*)\]\s*$')
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")

# Registers whose clock pin sees at least this share of their root clock's
# edges count as clocked every cycle
FULL_RATE = 0.99


class BreakdownError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise BreakdownError(f"{path} is missing or empty")
    return path


# ----------------------------------------------------------------------------
# Sign-off report and configuration
# ----------------------------------------------------------------------------

def read_figures(run):
    path = need_file(os.path.join(run, "report.json"))
    try:
        report = json.load(open(path))
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path}: {error}")
    figures = report.get("figures") or {}
    found = {}
    for key in FIGURES:
        value = figures.get(key)
        if isinstance(value, dict):
            value = value.get("value")
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise BreakdownError(f"{path}: no figure {key}, so the power check did not finish")
        found[key] = float(value)
    check = (report.get("checks") or {}).get("power") or {}
    return found, report.get("name", "?"), check.get("status", "?")


def read_toml(path, seen=()):
    if path in seen:
        raise BreakdownError(f"{path} includes itself")
    try:
        config = tomllib.load(open(need_file(path), "rb"))
    except tomllib.TOMLDecodeError as error:
        raise BreakdownError(f"{path}: {error}")
    merged = {}
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        included = read_toml(include, seen + (path,))
        merged.setdefault("power", {}).update(included.get("power", {}))
    merged.setdefault("power", {}).update(config.get("power", {}))
    return merged


def macro_allowance(config_path):
    allowance = read_toml(config_path)["power"].get("macro_mw", {})
    if not isinstance(allowance, dict):
        raise BreakdownError(f"{config_path}: power.macro_mw is not a table of macros")
    return {cell: float(value) for cell, value in allowance.items()}


# ----------------------------------------------------------------------------
# Liberty: pin directions, sequential cells, macro clock energy
# ----------------------------------------------------------------------------

def power_libraries(run):
    path = need_file(os.path.join(run, "power", "power.tcl"))
    for line in open(path):
        match = LIBRARIES.match(line)
        if match:
            return re.findall(r'"([^"]+)"', match.group(1))
    raise BreakdownError(f"{path}: no list of Liberty files")


def read_liberty(paths, cells):
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = pin = values = None
        energy_wanted = False
        with opener(need_file(path), "rt", errors="replace") as stream:
            for line in stream:
                if values is None and "{" not in line and "}" not in line and ":" not in line \
                        and not (energy_wanted and "values" in line):
                    continue
                match = GROUP.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "clocks": set(), "kind": "logic", "energy": {}})
                        energy_wanted = not FLAVOUR.search(name)
                    elif kind in ("pin", "bus") and cell is not None:
                        pin = name
                elif "{" in line:
                    stack.append("")
                text = line.strip()
                if cell is not None:
                    if text.startswith("direction") and pin is not None:
                        cell["pins"][pin] = text.split(":")[1].strip(" ;")
                    elif re.match(r"clock\s*:\s*true", text) and pin is not None:
                        cell["clocks"].add(pin)
                    elif text.startswith("clock_gating_integrated_cell"):
                        cell["kind"] = "clock_gate"
                    elif re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", text) and cell["kind"] == "logic":
                        cell["kind"] = "register"
                    elif text.startswith("memory"):
                        cell["kind"] = "macro"
                    if energy_wanted and stack and stack[-1] in ("rise_power", "fall_power") \
                            and text.startswith("values"):
                        values = ""
                    if values is not None:
                        values += text
                        if ")" in text:
                            numbers = [float(word) for word in re.findall(r"[-+0-9.eE]+", values.split("(", 1)[1])]
                            cell["energy"].setdefault((pin, stack[-1]), []).extend(numbers)
                            values = None
                for _ in range(line.count("}")):
                    if stack:
                        kind = stack.pop()
                        if kind == "cell":
                            cell = pin = None
                        elif kind in ("pin", "bus"):
                            pin = None

    # A macro's Liberty may state no memory group
    for name, cell in cells.items():
        if cell["kind"] == "logic" and cell["clocks"] and not FLAVOUR.search(name):
            cell["kind"] = "macro"
    return cells


# ----------------------------------------------------------------------------
# Power of each instance, activity and clocks of the run
# ----------------------------------------------------------------------------

def read_instances(run):
    path = need_file(os.path.join(run, "power", "instances.tsv"))
    instances = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise BreakdownError(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise BreakdownError(f"{path} line {number}: {len(fields)} fields, {len(header)} expected")
            name, cell = fields[index[0]], fields[index[1]]
            try:
                internal, switching, leakage, total = (float(fields[position]) for position in index[2:])
            except ValueError:
                raise BreakdownError(f"{path} line {number}: a power value is not a number: {line.strip()!r}")
            if not name or not cell or not all(map(math.isfinite, (internal, switching, leakage, total))):
                raise BreakdownError(f"{path} line {number}: can't be read: {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise BreakdownError(f"{path} line {number}: total_w is not the sum of its parts")
            if name in instances:
                raise BreakdownError(f"{path} line {number}: {name} is listed twice")
            instances[name] = (cell, internal, switching, leakage)
    if not instances:
        raise BreakdownError(f"{path}: no instance")
    return instances


def read_activity(run):
    path = need_file(os.path.join(run, "activity", "activity.tcl"))
    activity = {}
    for number, line in enumerate(open(path), start=1):
        if not line.startswith("set "):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise BreakdownError(f"{path} line {number}: can't be read: {line.strip()!r}")
        try:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
        except ValueError:
            raise BreakdownError(f"{path} line {number}: the rate is not a number")
    return activity


def clock_ports(run):
    path = need_file(os.path.join(run, "power", "mode.sdc"))
    ports = [match.group(1) for match in map(CLOCK_PORT.match, open(path)) if match]
    if not ports:
        raise BreakdownError(f"{path}: no clock defined on a port")
    return ports


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

def base_pin(pin):
    return pin.split("[")[0]


def connect(design, cells):
    outputs = {}
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (direction, _) in design.ports.items():
        for bit in gates.port_bits(design, name):
            if direction == "input":
                drivers[design.net(bit)] = (None, bit)
            else:
                loads[design.net(bit)].append((None, bit))
    unknown = set()
    for name, (cell, pins) in design.instances.items():
        if cell not in cells:
            if pins:
                unknown.add(cell)
            continue
        directions = cells[cell]["pins"]
        for pin, bit in pins.items():
            net = design.net(bit)
            if directions.get(base_pin(pin)) == "output":
                outputs.setdefault(name, []).append(net)
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if unknown:
        raise BreakdownError(f"no Liberty cell for {', '.join(sorted(unknown)[:5])}")
    return outputs, loads, drivers


def clock_network(design, cells, outputs, loads, roots):
    """Cells that carry a clock and the root port of every clock pin reached."""
    carriers = {}
    sinks = {}
    pending = [(design.net(port), port) for port in roots]
    seen = set()
    while pending:
        net, root = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in loads.get(net, []):
            if load is None:
                continue
            cell = cells[design.instances[load][0]]
            if cell["kind"] in ("register", "macro"):
                if base_pin(pin) in cell["clocks"]:
                    sinks[(load, pin)] = root
                continue
            if cell["kind"] == "clock_gate" and base_pin(pin) not in cell["clocks"]:
                continue
            carriers[load] = root
            pending.extend((output, root) for output in outputs.get(load, []))
    return carriers, sinks


def unit_owners(design, outputs, loads, drivers, carriers, physical):
    """Unit of every instance: from its name, else from its loads, else from
    its drivers."""
    owner = {}
    for name in design.instances:
        if SPARE.match(name):
            owner[name] = "spare cells"
        elif "." in name:
            owner[name] = name.split(".")[0]
        elif name in carriers:
            owner[name] = "clock tree"
        elif name in physical:
            owner[name] = "unassigned"

    # Loads first, depth first without recursion, because logic cones are deep
    state = {}
    for start in design.instances:
        if start in owner or start in state:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in owner:
                continue
            sinks = [load for net in outputs.get(name, []) for load, _ in loads.get(net, []) if load is not None]
            if not expanded:
                state[name] = "open"
                stack.append((name, True))
                stack.extend((load, False) for load in sinks if load not in owner and load not in state)
                continue
            votes = collections.Counter(owner[load] for load in sinks if load in owner
                                        and owner[load] not in ("", "clock tree", "unassigned"))
            owner[name] = votes.most_common(1)[0][0] if votes else ""
            state[name] = "done"

    # Cells that feed only ports take the unit of their drivers
    for _ in range(8):
        changed = False
        for name, (cell, pins) in design.instances.items():
            if owner.get(name):
                continue
            votes = collections.Counter()
            for pin, bit in pins.items():
                driver = drivers.get(design.net(bit))
                if driver and driver[0] not in (None, name) and owner.get(driver[0]) not in (None, "", "clock tree",
                                                                                              "unassigned"):
                    votes[owner[driver[0]]] += 1
            if votes:
                owner[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    return {name: (unit or "unassigned") for name, unit in owner.items()}


# ----------------------------------------------------------------------------
# Breakdown of one run
# ----------------------------------------------------------------------------

CLASSES = [
    ("SRAM", "clock pins"),
    ("SRAM", "other pins and their nets"),
    ("SRAM", "leakage"),
    ("SRAM", "fixed allowance"),
    ("clock", "tree buffers"),
    ("clock", "clock gates"),
    ("registers", "clocked every cycle"),
    ("registers", "clock gated"),
    ("registers", "clock stopped"),
    ("registers", "clock without activity"),
    ("registers", "output nets"),
    ("logic", "combinational and repair"),
    ("logic", "hold buffers"),
    ("logic", "spare cells"),
    ("leakage", "RVT"),
    ("leakage", "LVT"),
    ("leakage", "SLVT"),
]
TITLES = {"SRAM": "SRAMs", "clock": "clock network", "registers": "registers", "logic": "other logic",
          "leakage": "leakage of the standard cells"}


def breakdown(run, config_path, tolerance_pct, sram_edges_max=None):
    figures, name, status = read_figures(run)
    allowance = macro_allowance(config_path)
    instances = read_instances(run)
    activity = read_activity(run)
    roots = clock_ports(run)
    cells = read_liberty(power_libraries(run), {})
    netlist_path = need_file(os.path.join(run, "layout", "final.v"))
    design = gates.read_netlist(netlist_path)
    if not design.instances:
        raise BreakdownError(f"{netlist_path}: no instance")
    outputs, loads, drivers = connect(design, cells)
    carriers, sinks = clock_network(design, cells, outputs, loads, roots)
    errors = []

    # Every instance of the netlist must have its power row
    missing = sorted(set(design.instances) - set(instances))
    if missing:
        errors.append(f"instances.tsv lacks {len(missing)} of the netlist's {len(design.instances)} instances "
                      f"(first {', '.join(missing[:3])})")
    # Fill, decap and tap cells have no Liberty and no power
    for instance, (cell, *power) in list(instances.items()):
        if cell not in cells:
            if any(power):
                raise BreakdownError(f"instances.tsv: {instance} is a {cell}, which no Liberty file of the run "
                                     f"has, and yet draws power")
            del instances[instance]

    root_rate = {}
    for port in roots:
        if port not in activity:
            raise BreakdownError(f"activity.tcl: no rate for the clock port {port}")
        root_rate[port] = activity[port]

    # Nets whose every load is an SRAM data, address or control pin
    def feeds_sram_only(instance):
        sinks_seen = [(load, pin) for net in outputs.get(instance, []) for load, pin in loads.get(net, [])]
        return bool(sinks_seen) and all(
            load is not None and cells[design.instances[load][0]]["kind"] == "macro"
            and base_pin(pin) not in cells[design.instances[load][0]]["clocks"] for load, pin in sinks_seen)

    physical = {instance for instance, (cell, pins) in design.instances.items() if not pins}
    owner = unit_owners(design, outputs, loads, drivers, carriers, physical)
    totals = collections.Counter()
    counts = collections.Counter()
    units = collections.Counter()
    notes = []
    sram_clock = {"count": 0, "rate": [], "energy": set()}

    for instance, (cell_name, internal, switching, leakage) in instances.items():
        cell = cells[cell_name]
        unit = owner.get(instance, "unassigned")
        dynamic = {}
        if cell["kind"] == "macro":
            clock_mw = 0.0
            for pin in sorted(cell["clocks"]):
                rise = cell["energy"].get((pin, "rise_power"))
                fall = cell["energy"].get((pin, "fall_power"))
                rate = activity.get(f"{instance}.{pin}")
                if not rise or not fall or rate is None:
                    raise BreakdownError(f"{instance}: no Liberty clock energy or no activity on its pin {pin}")
                energy_pj = (sum(rise) / len(rise) + sum(fall) / len(fall)) / 2
                clock_mw += rate * energy_pj * 1e-9
                sram_clock["rate"].append(rate)
                sram_clock["energy"].add(round(energy_pj, 6))
            clock_mw = min(clock_mw, internal * 1e3)
            sram_clock["count"] += 1
            dynamic[("SRAM", "clock pins")] = clock_mw
            dynamic[("SRAM", "other pins and their nets")] = internal * 1e3 - clock_mw + switching * 1e3
            dynamic[("SRAM", "leakage")] = leakage * 1e3
            if cell_name not in allowance:
                errors.append(f"{instance}: the configuration gives no power.macro_mw for {cell_name}")
            dynamic[("SRAM", "fixed allowance")] = allowance.get(cell_name, 0.0)
        else:
            flavour = FLAVOUR.search(cell_name)
            if not flavour:
                raise BreakdownError(f"{instance}: {cell_name} has no threshold flavour in its name")
            internal_mw, switching_mw = internal * 1e3, switching * 1e3
            if switching_mw and instance not in carriers and feeds_sram_only(instance):
                dynamic[("SRAM", "other pins and their nets")] = switching_mw
                switching_mw = 0.0
            if SPARE.match(instance):
                key = ("logic", "spare cells")
            elif cell["kind"] == "clock_gate":
                key = ("clock", "clock gates")
            elif instance in carriers:
                key = ("clock", "tree buffers")
            elif cell["kind"] == "register":
                clock_pins = [pin for pin in design.instances.get(instance, ("", {}))[1]
                              if base_pin(pin) in cell["clocks"]]
                rates = [activity.get(f"{instance}.{pin}") for pin in clock_pins]
                root = next((sinks[(instance, pin)] for pin in clock_pins if (instance, pin) in sinks), None)
                reference = root_rate[root] if root else max(root_rate.values())
                if not rates or None in rates:
                    key = ("registers", "clock without activity")
                elif max(rates) >= FULL_RATE * reference:
                    key = ("registers", "clocked every cycle")
                elif max(rates) > 0:
                    key = ("registers", "clock gated")
                else:
                    key = ("registers", "clock stopped")
                dynamic[("registers", "output nets")] = switching_mw
                switching_mw = 0.0
            elif HOLD_BUFFER.match(instance):
                key = ("logic", "hold buffers")
            else:
                key = ("logic", "combinational and repair")
            dynamic[key] = dynamic.get(key, 0.0) + internal_mw + switching_mw
            dynamic[("leakage", FLAVOUR_NAMES[flavour.group(1)])] = leakage * 1e3
            counts[key] += 1
            counts[("leakage", FLAVOUR_NAMES[flavour.group(1)])] += 1
            if key[0] == "registers":
                counts[("registers", "output nets")] += 1
        if cell["kind"] == "macro":
            counts.update(key for key in dynamic if key[0] == "SRAM")
        for key, value in dynamic.items():
            totals[key] += value
            units[unit] += value

    # Sums against sign-off
    total = sum(totals.values())
    reference = figures["power_mw"]
    difference_pct = 100.0 * (total - reference) / reference if reference else math.inf
    if abs(difference_pct) > tolerance_pct:
        errors.append(f"the classes add up to {total:.3f} mW, sign-off's power_mw is {reference:.3f} mW "
                      f"({difference_pct:+.2f} %, at most {tolerance_pct} % allowed)")
    unit_total = sum(units.values())
    if abs(unit_total - total) > 1e-6 * max(total, 1.0):
        errors.append(f"the units add up to {unit_total:.3f} mW, the classes to {total:.3f} mW")
    sram_mw = sum(value for (group, _), value in totals.items() if group == "SRAM")
    if abs(sram_mw - figures["macro_power_mw"]) > tolerance_pct / 100 * reference:
        errors.append(f"the SRAM classes add up to {sram_mw:.3f} mW, sign-off's macro_power_mw is "
                      f"{figures['macro_power_mw']:.3f} mW")

    if sram_edges_max is not None:
        if not sram_clock["count"]:
            errors.append("no SRAM clock pin in the activity, so its edges cannot be bounded")
        elif max(sram_clock["rate"]) > sram_edges_max:
            errors.append(f"an SRAM clock pin sees {max(sram_clock['rate']):.4g} edges a second, more than "
                          f"{sram_edges_max:.4g}")

    if sram_clock["count"]:
        rates = sorted({f"{rate:.4g}" for rate in sram_clock["rate"]}, key=float)
        energies = ", ".join(f"{energy:g}" for energy in sorted(sram_clock["energy"]))
        notes.append(f"instances.tsv gives each of the {sram_clock['count']} SRAMs one internal figure. Its clock "
                     f"share is an estimate, the clock pin's edges per second in the sign-off activity "
                     f"({', '.join(rates)}) times the Liberty energy of {energies} pJ per rising or falling edge. "
                     f"The rest of the internal figure, the output nets and the nets of cells that drive only "
                     f"SRAM inputs are the other pins.")
    notes.append("Registers are classed by the transitions of their clock pin against their root clock. Cells "
                 "without a unit in their name take the unit that most of their loads belong to.")
    clock_mw = sum(value for (group, _), value in totals.items() if group == "clock")
    notes.append(f"Sign-off's clock_power_mw is {figures['clock_power_mw']:.3f} mW with leakage, the clock "
                 f"classes here {clock_mw:.3f} mW without it.")
    return {
        "run": run, "name": name, "status": status, "figures": figures, "totals": totals, "counts": counts,
        "units": units, "total": total, "difference_pct": difference_pct, "errors": errors, "notes": notes,
    }


# ----------------------------------------------------------------------------
# Table and CSV
# ----------------------------------------------------------------------------

def unit_order(results):
    fixed = ("clock tree", "spare cells", "unassigned")
    seen = collections.Counter()
    for result in results:
        seen.update(result["units"])
    named = sorted((unit for unit in seen if unit not in fixed), key=lambda unit: -seen[unit])
    return named + [unit for unit in fixed if unit in seen]


def rows_of(results):
    rows = []
    shown = [key for key in CLASSES if any(key in result["totals"] for result in results)]
    group = None
    for key in shown:
        if key[0] != group:
            group = key[0]
            rows.append(("title", TITLES[group], None))
        rows.append(("class", key[1], key))
    rows.append(("title", "units", None))
    for unit in unit_order(results):
        rows.append(("unit", unit, unit))
    return rows


def value_of(result, kind, key):
    return result["totals"].get(key, 0.0) if kind == "class" else result["units"].get(key, 0.0)


def print_table(results):
    width = 40
    heads = "".join(f"{os.path.basename(os.path.normpath(result['run'])):>22}" for result in results)
    print(f"{'':<{width}}{heads}")
    print(f"{'':<{width}}" + "".join(f"{'mW':>13}{'%':>9}" for _ in results))
    rule = "-" * (width + 22 * len(results))
    for kind, label, key in rows_of(results):
        if kind == "title":
            print(rule)
            print(label)
            continue
        cells = ""
        for result in results:
            value = value_of(result, kind, key)
            cells += f"{value:>13.3f}{100.0 * value / result['total']:>9.1f}"
        print(f"  {label:<{width - 2}}{cells}")
    print(rule)
    print(f"{'sum of the classes':<{width}}" + "".join(f"{result['total']:>13.3f}{100.0:>9.1f}" for result in results))
    print(f"{'sign-off power_mw':<{width}}"
          + "".join(f"{result['figures']['power_mw']:>13.3f}{result['difference_pct']:>+9.2f}" for result in results))


def write_csv(result, path):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["section", "row", "instances", "mw", "percent"])
        for kind, label, key in rows_of([result]):
            if kind == "title":
                continue
            value = value_of(result, kind, key)
            count = result["counts"].get(key, "") if kind == "class" else ""
            section = "unit" if kind == "unit" else key[0]
            row = label if kind == "unit" else key[1]
            writer.writerow([section, row, count, f"{value:.6f}", f"{100.0 * value / result['total']:.3f}"])
        writer.writerow(["total", "sum of the classes", "", f"{result['total']:.6f}", "100.000"])
        writer.writerow(["total", "sign-off power_mw", "", f"{result['figures']['power_mw']:.6f}",
                         f"{100.0 * result['figures']['power_mw'] / result['total']:.3f}"])


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by class and by unit")
    parser.add_argument("--run", action="append", required=True, help="sign-off run folder, once or twice")
    parser.add_argument("--config", action="append", required=True, help="sign-off configuration of each run")
    parser.add_argument("--tolerance", type=float, default=0.5, help="allowed difference of the sum (%%)")
    parser.add_argument("--csv", default="power_breakdown.csv", help="file name of the CSV in each run folder")
    parser.add_argument("--sram-edges-max", type=float, help="most clock edges a second at any SRAM clock pin")
    args = parser.parse_args()
    if len(args.run) != len(args.config):
        sys.exit(f"power-breakdown: FAIL, {len(args.run)} runs and {len(args.config)} configurations given")

    results = []
    failed = False
    for run, config in zip(args.run, args.config):
        try:
            results.append(breakdown(run, config, args.tolerance, args.sram_edges_max))
        except (BreakdownError, OSError) as error:
            print(f"power-breakdown: FAIL, {run}: {error}")
            failed = True
    if failed:
        sys.exit(1)

    # A run that fails its sums keeps no CSV, so that no stale one is read
    print_table(results)
    for result in results:
        path = os.path.join(result["run"], args.csv)
        if os.path.exists(path):
            os.remove(path)
        if not result["errors"]:
            write_csv(result, path)
        print(f"\n{result['run']} ({result['name']}, power check {result['status']})"
              + ("" if result["errors"] else f", written to {path}"))
        for note in result["notes"]:
            print(f"  note: {note}")
        for error in result["errors"]:
            print(f"power-breakdown: FAIL, {result['run']}: {error}")
            failed = True
    if failed:
        sys.exit(1)
    print("power-breakdown: PASS, " + ", ".join(
        f"{result['total']:.3f} mW against {result['figures']['power_mw']:.3f} mW ({result['difference_pct']:+.3f} %)"
        for result in results))


if __name__ == "__main__":
    main()
