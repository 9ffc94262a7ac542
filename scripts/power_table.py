#!/usr/bin/env python3
# ============================================================================
# power_table.py: power table of the corners' reports
# ============================================================================

import argparse
import gzip
import json
import os
import re
import sys
import tomllib

FLAVORS = ("R", "L", "SL")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
KINDS = ("internal", "switching", "leakage", "total")
COUNT_LINE = re.compile(r"^(\w[\w ]*?)\s+(\d+)$")


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty corners
# ----------------------------------------------------------------------------

def library_conditions(path):
    """nom_voltage and nom_temperature from the header of a Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    found = {}
    with opener(path, "rt", errors="replace") as stream:
        for line in stream:
            if re.match(r"\s*cell\s*\(", line):
                break
            match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-0-9.eE+]+)\s*;", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    if len(found) != 2:
        raise ReportError(f"{path}: no nom_voltage and nom_temperature before the first cell")
    return found["nom_voltage"], found["nom_temperature"]


def corner_conditions(paths):
    conditions = {library_conditions(path) for path in paths}
    if len(conditions) != 1:
        raise ReportError(f"the corner's libraries disagree on voltage and temperature: {sorted(conditions)}")
    return conditions.pop()


# ----------------------------------------------------------------------------
# Reports of one corner
# ----------------------------------------------------------------------------

def read_json(path):
    if not os.path.isfile(path):
        raise ReportError(f"no report {path}")
    try:
        with open(path) as stream:
            return json.load(stream)
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: {error}")


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise ReportError(f"{where}: {value!r} is not a number")
    return float(value)


def read_groups(path):
    report = read_json(path)
    groups = {}
    for group in GROUPS:
        if group not in report:
            raise ReportError(f"{path}: no group {group}")
        groups[group] = {kind: number(report[group].get(kind), f"{path} {group} {kind}") for kind in KINDS}
    return groups


def read_instances(path):
    report = read_json(path)
    if not isinstance(report, list):
        raise ReportError(f"{path}: not a list of instances")
    instances = []
    for entry in report:
        name = entry.get("name") if isinstance(entry, dict) else None
        if not name:
            raise ReportError(f"{path}: an entry without a name")
        instances.append({kind: number(entry.get(kind), f"{path} {name} {kind}") for kind in KINDS})
    return instances


def read_log(path):
    """Clock, window and activity annotation from the log of the power script."""
    if not os.path.isfile(path):
        raise ReportError(f"no log {path}")
    lines = open(path, errors="replace").read().splitlines()
    if "power-table: done" not in lines:
        raise ReportError(f"{path}: the power script did not finish")

    found = {}
    for line in lines:
        match = re.match(r"power-table: clock clk ([0-9.]+) ns$", line)
        if match:
            found["period_ns"] = float(match.group(1))
        match = re.match(r"power-table: window (run|stream) (\d+) (\d+) (\d+) ([0-9.]+) ([0-9.]+)$", line)
        if match:
            found["window"] = (match.group(1), *(int(value) for value in match.groups()[1:4]),
                               *(float(value) for value in match.groups()[4:]))
        match = re.match(r"power-table: flavor (\w+) (\d+) cells$", line)
        if match:
            found.setdefault("cells", {})[match.group(1)] = int(match.group(2))
    for key in ("period_ns", "window", "cells"):
        if key not in found:
            raise ReportError(f"{path}: no {key} line")

    try:
        start = lines.index("power-table: annotation") + 1
        end = lines.index("power-table: annotation end")
    except ValueError:
        raise ReportError(f"{path}: no activity annotation")
    counts = {}
    unannotated = []
    listing = False
    for line in lines[start:end]:
        if listing:
            if line.strip():
                unannotated.append(line.strip())
            continue
        if line.strip() == "Unannotated pins:":
            listing = True
            continue
        match = COUNT_LINE.match(line.strip())
        if not match:
            raise ReportError(f"{path}: unparsed line in the activity annotation: {line!r}")
        counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts or sum(counts.values()) == 0:
        raise ReportError(f"{path}: the activity annotation gives no pin counts")
    if len(unannotated) != counts["unannotated"]:
        raise ReportError(f"{path}: {counts['unannotated']} unannotated pins counted, {len(unannotated)} listed")
    found["pins"] = sum(counts.values())
    found["unannotated"] = unannotated
    return found


def corner_figures(folder, macro_mw, macro_count):
    groups = read_groups(os.path.join(folder, "power.json"))
    macros = read_instances(os.path.join(folder, "macros.json"))
    if len(macros) != macro_count:
        raise ReportError(f"{folder}: {len(macros)} SRAMs reported, {macro_count} expected")
    log = read_log(os.path.join(folder, "power.log"))

    total = groups["Total"]
    macro_liberty = {kind: sum(entry[kind] for entry in macros) for kind in KINDS}
    logic = {kind: total[kind] - macro_liberty[kind] for kind in KINDS}

    # Every cell is of one flavour or an SRAM, so the split must add up
    leakage = {}
    flavor_total = 0.0
    for suffix in FLAVORS:
        instances = read_instances(os.path.join(folder, f"{suffix}.json"))
        leakage[suffix] = sum(entry["leakage"] for entry in instances)
        flavor_total += sum(entry["total"] for entry in instances)
    for name, part, whole in (("leakage", sum(leakage.values()), logic["leakage"]),
                              ("total", flavor_total, logic["total"])):
        if abs(part - whole) > 1e-4 * max(abs(whole), 1e-9):
            raise ReportError(f"{folder}: the flavours' {name} adds up to {part:.6e} W, "
                              f"the logic's is {whole:.6e} W")

    # Sign-off counts each SRAM at its Liberty power plus the specification's
    # allowance. The model is typical-only, so the Liberty part is the same
    # at every corner.
    sram_liberty = macro_liberty["total"] * 1e3
    sram_added = macro_count * macro_mw
    return {
        "total_mw": logic["total"] * 1e3 + sram_liberty + sram_added,
        "sram_mw": sram_liberty + sram_added,
        "sram_liberty_mw": sram_liberty,
        "sram_added_mw": sram_added,
        "logic": {kind: value * 1e3 for kind, value in logic.items()},
        "leakage_uw": {suffix: value * 1e6 for suffix, value in leakage.items()},
        "log": log,
    }


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def leakage_text(figures, suffix):
    if figures["log"]["cells"].get(suffix, 0) == 0:
        return "none"
    return f"{figures['leakage_uw'][suffix]:.2f}"


def rows(results, sram_parts):
    """One row per corner, with the SRAMs as their two parts or as the sum."""
    table = []
    for corner, (voltage, temperature), figures in results:
        if sram_parts:
            sram = [f"{figures['sram_liberty_mw']:.2f}", f"{figures['sram_added_mw']:.2f}"]
        else:
            sram = [f"{figures['sram_mw']:.2f}"]
        table.append([corner, f"{voltage:g}", f"{temperature:g}", f"{figures['total_mw']:.2f}"] + sram
                     + [f"{figures['logic']['total']:.2f}"]
                     + [leakage_text(figures, suffix) for suffix in FLAVORS])
    return table


def simple_table(header, body):
    """A reStructuredText simple table. Header cells may hold two lines."""
    header_lines = [[cell.split("\n")[line] if line < len(cell.split("\n")) else "" for cell in header]
                    for line in range(max(len(cell.split("\n")) for cell in header))]
    widths = [max(len(text) for text in column) for column in zip(*header_lines, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in header_lines]
    lines.append(rule)
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return "\n".join(lines)


def window_text(window):
    kind, first, last, cycles, start_ns, end_ns = window
    span = f"{cycles:,} cycles, {end_ns - start_ns:,.0f} ns"
    if kind == "run":
        return f"the whole run as sign-off takes it, from time 0 to the end of cycle {last} ({span})"
    return f"the steady stream of cycles {first} to {last} ({span})"


def write_tables(args, results, macro_mw):
    log = results[0][2]["log"]
    window = log["window"]
    period = log["period_ns"]
    pins = log["pins"]
    unannotated = len(log["unannotated"])
    run = f"run {args.run}" if args.run else "run not named"
    sram_liberty = sorted({f"{figures['sram_liberty_mw']:.2f}" for _, _, figures in results}, key=float)

    leakage_header = ["RVT leak.\n(uW)", "LVT leak.\n(uW)", "SLVT leak.\n(uW)"]
    text_header = (["Corner", "Supply\n(V)", "Temp.\n(C)", "Total\n(mW)", "SRAMs, Liberty\n(mW)",
                    "SRAMs, added\n(mW)", "Logic\n(mW)"] + leakage_header)
    rst_header = (["Corner", "Supply\n(V)", "Temp.\n(C)", "Total\n(mW)", "SRAMs (estimate)\n(mW)",
                   "Logic\n(mW)"] + leakage_header)

    summary = [f"Workload power of {args.layout} ({run}), clk at {period:g} ns ({1e3 / period:.0f} MHz)", ""]
    summary.append(f"netlist      {args.netlist}")
    summary.append(f"parasitics   {args.spef}")
    summary.append(f"constraints  {args.sdc}")
    summary.append(f"activity     {window_text(window)}")
    summary.append(f"annotation   {pins - unannotated} of {pins} pins")
    summary.append(f"SRAMs        typical-only Liberty model of {args.macro}, plus "
                   f"{args.macro_count} x {macro_mw:g} mW from the limits' macro_mw")
    summary.append("")
    summary.append(simple_table(text_header, rows(results, True)))
    summary.append("")
    summary.append("Logic by kind (mW):")
    summary.append("")
    detail = [[corner, f"{figures['logic']['internal']:.3f}", f"{figures['logic']['switching']:.3f}",
               f"{figures['logic']['leakage']:.4f}"]
              for corner, _, figures in results]
    summary.append(simple_table(["Corner", "Internal", "Switching", "Leakage"], detail))

    listing = []
    annotation = f"all {pins:,} pins of the netlist have activity of their own"
    if unannotated:
        listing.append("")
        listing.append(f"Pins without activity of their own ({unannotated}):")
        listing.extend(f"  {name}" for name in log["unannotated"])
        annotation = f"{pins - unannotated:,} of the {pins:,} pins of the netlist have activity of their own"

    if len(sram_liberty) == 1:
        liberty_text = f"corner ({sram_liberty[0]} mW for the four)"
    else:
        liberty_text = (f"corner, apart from a small change with the slews at its pins "
                        f"({sram_liberty[0]} to {sram_liberty[-1]} mW for the four)")

    rst = [f"Workload power of the layout in {args.layout} ({run}), with clk at {period:g} ns "
           f"({1e3 / period:.0f} MHz).", ""]
    rst.append(f"The power below was drawn on the testbench's workload run and on the wires extracted "
               f"from the routed layout. The activity comes from a simulation of the routed netlist "
               f"without cell delays. It covers {window_text(window)}, and {annotation}. Glitch power is "
               f"not included. The SRAM model is typical-only, so its Liberty power is the same at every "
               f"{liberty_text}. Each SRAM is counted as sign-off counts it, at that power "
               f"plus the specification's allowance of {macro_mw:g} mW per SRAM, so the SRAM column "
               f"and the totals are estimates. Leakage is that of the logic cells, by threshold flavour.")
    rst.append("")
    rst.append(simple_table(rst_header, rows(results, False)))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "table.txt"), "w") as stream:
        stream.write("\n".join(summary + listing) + "\n")
    with open(os.path.join(args.out, "table.rst"), "w") as stream:
        stream.write("\n".join(rst) + "\n")
    print("\n".join(summary))


def main():
    parser = argparse.ArgumentParser(description="Power table of the corners' reports")
    parser.add_argument("--dir", required=True, help="folder with one folder of reports per corner")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", action="append", required=True,
                        metavar=("CORNER", "FILE"), help="a corner's standard cell libraries")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--macro-count", type=int, required=True)
    parser.add_argument("--unannotated-limit", type=float, required=True, help="percent of pins")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--layout", required=True, help="layout folder, named in the tables")
    parser.add_argument("--run", default="", help="run that made the layout, named in the tables")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libraries = {entry[0]: entry[1:] for entry in args.liberty}
    failures = []
    results = []
    try:
        limits = tomllib.load(open(args.limits, "rb"))
        macro_mw = float(limits["power"]["macro_mw"][args.macro])
    except (OSError, KeyError, ValueError, TypeError, tomllib.TOMLDecodeError) as error:
        print(f"power-table: no [power] macro_mw.{args.macro} in {args.limits} ({error})")
        return 1

    for corner in args.corners:
        try:
            if not libraries.get(corner):
                raise ReportError(f"no libraries given for corner {corner}")
            conditions = corner_conditions(libraries[corner])
            figures = corner_figures(os.path.join(args.dir, corner), macro_mw, args.macro_count)
            log = figures["log"]
            share = 100.0 * len(log["unannotated"]) / log["pins"]
            if share > args.unannotated_limit:
                raise ReportError(f"{len(log['unannotated'])} of {log['pins']} pins ({share:.2f}%) have no "
                                  f"activity of their own, more than {args.unannotated_limit:g}%")
            results.append((corner, conditions, figures))
        except (ReportError, OSError) as error:
            failures.append(f"power-table: {corner}: {error}")

    if results and not failures:
        windows = {figures["log"]["window"] for _, _, figures in results}
        if len(windows) != 1:
            failures.append(f"power-table: the corners read different windows {sorted(windows)}")
    if failures:
        print("\n".join(failures))
        print(f"power-table: FAIL, {len(failures)} faults")
        return 1

    write_tables(args, results, macro_mw)
    print(f"power-table: {os.path.join(args.out, 'table.rst')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
