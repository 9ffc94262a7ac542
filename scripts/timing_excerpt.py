#!/usr/bin/env python3
# ============================================================================
# timing_excerpt.py: worst paths and clock trees of a sign-off
# ============================================================================

import argparse
import hashlib
import json
import re
import statistics
import sys
from pathlib import Path


class ExcerptError(Exception):
    pass


# ----------------------------------------------------------------------------
# Units and interfaces
# ----------------------------------------------------------------------------

# First match wins, so the copies come ahead of the unit that holds them
UNITS = [
    (r"u_pm\.g_bank\[\d+\]\.u_ram\.u_sram$", "SRAM pins"),
    (r"u_acs\.", "detector loop"),
    (r"u_eq\.(y0|y1|y_valid|y_tag|sat_event|u_cg_out)", "round and saturate"),
    (r"u_eq\.(coef|u_cg_coef)", "AXI to core copies"),
    (r"u_eq\.", "equalizer taps"),
    (r"u_bmu\.(ref_copy|u_cg_ref)", "AXI to core copies"),
    (r"u_bmu\.", "branch metric"),
    (r"u_tr\.(threshold|kp|ki|loop_enable|u_cg_config)", "AXI to core copies"),
    (r"u_tr\.", "timing loop"),
    (r"u_descr\.(seed\[|mark\[|u_cg_config)", "AXI to core copies"),
    (r"u_descr\.(nrz_|u_cg_nrz)", "NRZ port registers"),
    (r"u_descr\.", "descrambler"),
    (r"u_pm\.", "traceback"),
    (r"u_adc_in\.", "ADC port registers"),
    (r"u_axi\.", "AXI slave"),
    (r"u_csr\.", "register file"),
    (r"spare_", "spare cells"),
]

INTERFACES = [
    (r"adc_", "ADC"),
    (r"phase_code", "phase code"),
    (r"nrz_", "NRZ"),
    (r"s_axi_", "AXI"),
    (r"scan_", "scan"),
    (r"(rst_n|axi_rst_n)$", "reset"),
]

GROUPS = [
    "clk to clk", "axi_clk to axi_clk", "clk to axi_clk", "axi_clk to clk",
    "ADC in", "phase code out", "NRZ out", "AXI in", "AXI out", "scan in", "scan out", "reset in",
]


def lookup(table, name, what):
    for pattern, label in table:
        if re.match(pattern, name):
            return label
    raise ExcerptError(f"{name}: no {what} matches")


def short(name):
    return re.sub(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_", "", name)


def instance(pin):
    return pin.rsplit("/", 1)[0]


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ExcerptError(f"{path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Paths printed by the sign-off
# ----------------------------------------------------------------------------

ROW = re.compile(r"^.*\s[\^v] (\S+) \(([^)]+)\)\s*$")


def read_paths(path, ports):
    text = read_text(path)
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise ExcerptError(f"{path}: no path")
    paths = []
    for number, block in enumerate(blocks, 1):
        where = f"{path}, path {number}"
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        arrival = block.find("data arrival time")
        if not (end and group and slack) or arrival < 0:
            raise ExcerptError(f"{where}: endpoint, group, arrival or slack missing")
        end = end.group(1)
        rows = [ROW.match(line) for line in block[:arrival].splitlines()]
        rows = [(row.group(1), row.group(2)) for row in rows if row]
        if start in ports:
            first = [i for i, row in enumerate(rows) if row == (start, "in")]
        else:
            first = [i for i, row in enumerate(rows) if row[0].startswith(start + "/")]
        if not first or not rows:
            raise ExcerptError(f"{where}: startpoint {start} not among the rows")
        last = len(rows) - 1
        if rows[last][0] != end and instance(rows[last][0]) != end:
            raise ExcerptError(f"{where}: last row {rows[last][0]} is not the endpoint {end}")
        cells = rows[first[-1] + 1:last]
        buffers = sum(1 for _, cell in cells if re.match(r"(BUF|HB)", cell))
        paths.append({"start": start, "end": end, "group": group.group(1),
                      "slack": float(slack.group(1)), "depth": len(cells), "buffers": buffers})
    return paths


def unit_of(name, ports):
    if name in ports:
        return lookup(INTERFACES, name, "interface") + " port"
    return lookup(UNITS, name, "unit")


def worst_five(paths, ports, expected, where):
    if abs(min(path["slack"] for path in paths) - expected) > 0.0001:
        raise ExcerptError(f"{where}: worst printed slack is not the sign-off's {expected:.4f} ns")
    by_end = {}
    for path in sorted(paths, key=lambda path: path["slack"]):
        by_end.setdefault(path["end"], path)
    if len(by_end) < 5:
        raise ExcerptError(f"{where}: {len(by_end)} endpoints printed, 5 needed")
    rows = []
    for path in list(by_end.values())[:5]:
        start_unit = unit_of(path["start"], ports)
        end_unit = unit_of(path["end"], ports)
        unit = start_unit if start_unit == end_unit else f"{start_unit} to {end_unit}"
        rows.append([short(path["start"]), short(path["end"]), f"{path['slack'] * 1000:+.1f}",
                     f"{path['depth']} ({path['buffers']})", unit])
    return rows


# ----------------------------------------------------------------------------
# Worst slack of each path group
# ----------------------------------------------------------------------------

def read_facts(path):
    rows = [line.split("\t") for line in read_text(path).splitlines()]
    if not rows or rows[-1] != ["end"]:
        raise ExcerptError(f"{path}: ends early")
    slacks = []
    ports = {}
    for row in rows:
        if row[0] == "port":
            ports[row[1]] = row[2]
        if row[0] != "slack":
            continue
        if len(row) != 7 or not row[6] or not re.fullmatch(r"-?\d+\.\d+", row[4]):
            raise ExcerptError(f"{path}: unparsed line: {' '.join(row)}")
        slacks.append((row[1], row[3] == "1", float(row[4]), row[5], row[6]))
    if not slacks or not ports:
        raise ExcerptError(f"{path}: no slack or port lines")
    return slacks, ports


def group_of(is_port, end, start, ports, clocks):
    if is_port:
        if ports.get(end) != "output":
            raise ExcerptError(f"{end} is not an output port")
        return lookup(INTERFACES, end, "interface") + " out"
    if start in ports:
        return lookup(INTERFACES, start, "interface") + " in"
    launch = clocks.get(instance(start))
    capture = clocks.get(instance(end))
    if launch is None or capture is None:
        raise ExcerptError(f"no clock known for {start} or {end}")
    return f"{launch} to {capture}"


def group_worsts(signoff, clocks, trees):
    columns = []
    for mode, side, corner in [("func", "max", "SS"), ("func", "min", "SS"), ("func", "min", "FF"),
                               ("shift", "max", "SS"), ("shift", "min", "SS"), ("shift", "min", "FF")]:
        measured = trees[mode, corner]["groups"]
        missing = [group for group in GROUPS if (group, side) not in measured]
        unknown = [group for group, row_side in measured if group not in GROUPS]
        if missing or unknown:
            raise ExcerptError(f"{mode} {corner}: groups missing ({', '.join(missing)}) or unknown ({', '.join(unknown)})")

        # Every endpoint that the sign-off lists bounds the worst of its group
        facts = signoff / "timing" / mode / corner / "sta.tsv"
        slacks, ports = read_facts(facts)
        for row_side, is_port, slack, end, start in slacks:
            if row_side != side:
                continue
            group = group_of(is_port, end, start, ports, clocks)
            if group not in GROUPS:
                raise ExcerptError(f"{facts}: {end} from {start} is in no known group ({group})")
            if measured[group, side] > slack + 0.0005:
                raise ExcerptError(f"{mode} {corner}: {group} worst {measured[group, side]:.4f} ns, "
                                   f"but the sign-off has {end} at {slack:.4f} ns")
        columns.append({group: measured[group, side] for group in GROUPS})
    return [[group] + [f"{column[group] * 1000:+.1f}" for column in columns] for group in GROUPS]


# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

def read_tree(path):
    tree = {"sinks": [], "gates": [], "crossings": [], "worst": {}, "groups": {}}
    rows = [line.split("\t") for line in read_text(path).splitlines()]
    if not rows or rows[-1] != ["end"]:
        raise ExcerptError(f"{path}: ends early")
    sizes = {"worst": 3, "sink": 7, "gate": 4, "crossing": 7, "group": 4, "end": 1}
    for row in rows:
        if row[0] not in sizes or len(row) != sizes[row[0]]:
            raise ExcerptError(f"{path}: unparsed line: {' '.join(row)}")
        if row[0] == "worst":
            tree["worst"][row[1]] = float(row[2])
        elif row[0] == "sink":
            kind, name, clock, arrival, functional, gate = row[1:]
            tree["sinks"].append({"kind": kind, "name": name, "clock": clock, "gate": gate,
                                  "arrival": float(arrival) if clock != "-" else None,
                                  "functional": clock != "-" and functional == "1"})
        elif row[0] == "group":
            tree["groups"][row[1], row[2]] = float(row[3])
        elif row[0] == "gate":
            tree["gates"].append((row[1], row[2], float(row[3])))
        elif row[0] == "crossing":
            tree["crossings"].append((row[1], row[2], row[3], row[4], float(row[5]), float(row[6])))
    if not tree["sinks"] or not tree["crossings"] or set(tree["worst"]) != {"max", "min"}:
        raise ExcerptError(f"{path}: sinks, crossings or worst slacks missing")
    return tree


def tree_rows(corner, tree):
    rows = []
    for clock in ["clk", "axi_clk"]:
        sinks = [sink for sink in tree["sinks"] if sink["functional"] and sink["clock"] == clock]
        registers = [sink for sink in sinks if sink["kind"] == "register"]
        if not registers:
            raise ExcerptError(f"{corner}: no functional register on {clock}")
        arrivals = [sink["arrival"] * 1000 for sink in sinks]
        gated = sum(1 for sink in registers if sink["gate"] != "-")
        gates = sum(1 for gate in tree["gates"] if gate[1] == clock)
        rows.append([clock, corner, str(len(registers)), str(len(sinks) - len(registers)),
                     f"{min(arrivals):.1f}", f"{max(arrivals):.1f}", f"{statistics.mean(arrivals):.1f}",
                     f"{max(arrivals) - min(arrivals):.1f}", str(gates), f"{100 * gated / len(registers):.1f}%"])
    return rows


def offset_rows(corner, tree, figures):
    sinks = {sink["name"] for sink in tree["sinks"] if sink["functional"]}
    rows = []
    for launch, capture in [("clk", "axi_clk"), ("axi_clk", "clk")]:
        offsets = []
        clk_side = set()
        axi_side = set()
        for row_launch, row_capture, start, end, start_arrival, end_arrival in tree["crossings"]:
            if (row_launch, row_capture) != (launch, capture) or start not in sinks or end not in sinks:
                continue
            clk_name, axi_name = (start, end) if launch == "clk" else (end, start)
            clk_arrival, axi_arrival = (start_arrival, end_arrival) if launch == "clk" else (end_arrival, start_arrival)
            clk_side.add(clk_name)
            axi_side.add(axi_name)
            offsets.append((axi_arrival - clk_arrival) * 1000)
        if not offsets:
            raise ExcerptError(f"{corner}: no register-to-register path from {launch} to {capture}")
        rows.append([f"{launch} to {capture}", corner, str(len(offsets)), f"{len(clk_side)}, {len(axi_side)}",
                     f"{statistics.mean(offsets):+.1f}", f"{min(offsets):+.1f}", f"{max(offsets):+.1f}"])
    keys = [f"clock_arrival_{clock}_func_{corner}_ns" for clock in ["clk", "axi_clk"]]
    if any(key not in figures for key in keys):
        raise ExcerptError(f"report.json: {' or '.join(keys)} missing")
    reference = (figures[keys[1]] - figures[keys[0]]) * 1000
    rows.append(["port budget reference pins", corner, "", "1, 1", f"{reference:+.1f}", "", ""])
    return rows


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def table(headers, rows):
    widths = [max(len(str(row[i])) for row in [headers] + rows) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--def", dest="layout", required=True, type=Path)
    parser.add_argument("--trees", required=True, nargs=4, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # Sign-off and layout
    try:
        report = json.loads(read_text(args.signoff / "report.json"))
        figures = report["figures"]
        inputs = report["inputs"]
        verdict = report["verdict"]
        version = report["version"]
    except (ValueError, KeyError) as error:
        raise ExcerptError(f"{args.signoff / 'report.json'}: unreadable ({error})")
    if report.get("not_run"):
        raise ExcerptError(f"the sign-off in {args.signoff} was not whole: {report['not_run']} not run")
    # A change's sign-off also reads the layout that it started from, so the
    # layout's own path is taken first
    layout_key = [key for key in inputs if key == str(args.layout)] or \
        [key for key in inputs if key.endswith("/" + args.layout.name)]
    digest = hashlib.sha256(args.layout.read_bytes()).hexdigest()
    if len(layout_key) != 1 or inputs[layout_key[0]] != digest:
        raise ExcerptError(f"{args.layout} is not the layout that the sign-off in {args.signoff} read")

    # Timer sessions, one per mode and corner
    trees = {}
    for mode, corner, path in zip(["func", "func", "shift", "shift"], ["SS", "FF", "SS", "FF"], args.trees):
        tree = read_tree(path)
        for side, word in [("max", "setup"), ("min", "hold")]:
            key = f"{word}_slack_{mode}_{corner}_ns"
            if key not in figures or abs(tree["worst"][side] - figures[key]) > 0.001:
                raise ExcerptError(f"{path}: worst {word} slack {tree['worst'][side]:.4f} ns is not the sign-off's")
        trees[mode, corner] = tree
    clocks = {sink["name"]: sink["clock"] for sink in trees["func", "SS"]["sinks"] if sink["clock"] != "-"}
    clocks.update({gate[0]: gate[1] for gate in trees["func", "SS"]["gates"]})

    # Printed paths
    _, ports = read_facts(args.signoff / "timing/func/SS/sta.tsv")
    worst = {}
    for side, word, corner in [("max", "setup", "SS"), ("min", "hold", "FF"), ("min", "hold", "SS")]:
        report_path = args.signoff / "timing" / "func" / corner / f"{word}.rpt"
        worst[word, corner] = worst_five(read_paths(report_path, ports), ports,
                                         figures.get(f"{word}_slack_func_{corner}_ns", float("nan")), report_path)
    groups = group_worsts(args.signoff, clocks, trees)

    sinks = {sink["name"] for sink in trees["func", "SS"]["sinks"]}
    gate_paths = sum(1 for crossing in trees["func", "SS"]["crossings"] if crossing[3] not in sinks)
    left_out = sum(1 for sink in trees["func", "SS"]["sinks"] if not sink["functional"])
    path_headers = ["Start", "End", "Slack (ps)", "Depth (buffers)", "Unit"]
    text = [
        f".. Generated by make timing-excerpt (scripts/timing_excerpt.py, scripts/clock_tree.tcl)",
        f".. from {args.signoff}. Do not edit.",
        "",
        f"Generated by ``make timing-excerpt`` from the sign-off output in ``{args.signoff}``",
        f"(version {version}, {verdict}), layout ``{args.layout.name}`` {digest[:12]}.",
        "",
        "The five worst setup endpoints in the functional mode at SS are listed below.",
        "Depth counts the cells between the launching pin and the endpoint.",
        "",
        table(path_headers, worst["setup", "SS"]),
        "",
        "The five worst hold endpoints in the functional mode at FF are listed below.",
        "",
        table(path_headers, worst["hold", "FF"]),
        "",
        "The five worst hold endpoints in the functional mode at SS are listed below.",
        "",
        table(path_headers, worst["hold", "SS"]),
        "",
        "The worst slack of each path group is given below in ps, from a timer session",
        "on the sign-off's own parasitics and constraints of each mode and corner.",
        "",
        table(["Group", "func setup SS", "func hold SS", "func hold FF",
               "shift setup SS", "shift hold SS", "shift hold FF"], groups),
        "",
        "The clock trees are given below, with arrivals in ps as the mean of the early",
        "and late arrival in the functional mode. Skew is the largest less the smallest",
        f"arrival. Registers without a clock or a load are left out ({left_out} at SS).",
        "",
        table(["Clock", "Corner", "Registers", "SRAMs", "Smallest", "Largest", "Mean", "Skew",
               "Gates", "Gated"], tree_rows("SS", trees["func", "SS"]) + tree_rows("FF", trees["func", "FF"])),
        "",
        "The offset of ``axi_clk`` against ``clk`` at the two registers of every",
        "crossing path is given below in ps, negative where ``axi_clk`` is early.",
        f"The {gate_paths} paths that end at a clock gate's enable are left out.",
        "",
        table(["Paths", "Corner", "Count", "Registers (clk, axi_clk)", "Mean", "Smallest", "Largest"],
              offset_rows("SS", trees["func", "SS"], figures) + offset_rows("FF", trees["func", "FF"], figures)),
        "",
    ]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text))
    print("\n".join(text))


if __name__ == "__main__":
    try:
        main()
    except ExcerptError as error:
        print(f"timing-excerpt: FAIL {error}", file=sys.stderr)
        sys.exit(1)
