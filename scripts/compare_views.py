#!/usr/bin/env python3
# ============================================================================
# compare_views.py: hand-off views against the sign-off
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ("SS", "FF")
LIBERTY_TOLERANCE = 5.0
SLACK_TOLERANCE = 5.0
CLOSED_SHARE = 99.99
PIN_OPENING = 0.5

INTERFACES = [
    ("ADC", "adc_data0* adc_data1* adc_valid"),
    ("phase code", "phase_code*"),
    ("NRZ", "nrz_data* nrz_valid"),
    ("AXI", "s_axi_*"),
    ("scan", "scan_en scan_in* scan_out*"),
    ("rst_n", "rst_n"),
    ("axi_rst_n", "axi_rst_n"),
]


class Missing(Exception):
    pass


# ----------------------------------------------------------------------------
# Timer sessions
# ----------------------------------------------------------------------------

# Figures are taken from the path points, so they hold whatever input and
# output delays the constraints give, reference pins included. Setup and
# hold count from the clock port's edge, as in a Liberty model.
FIGURES_TCL = r"""
set_cmd_units -time ps
proc path_of {args} {
  set ends [find_timing_paths {*}$args]
  if {[llength $ends] == 0} { return {} }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set arrival [get_property [lindex $points end] arrival]
  set slack [get_property $end slack]
  set required [expr {[lsearch $args min] >= 0 ? $arrival - $slack : $arrival + $slack}]
  list $end [get_property [lindex $points 0] arrival] $arrival $required
}
proc interface_figures {tag} {
  set_clock_uncertainty 0 [all_clocks]
  foreach {name patterns} $::interfaces {
    foreach port [get_ports $patterns] {
      set label [get_full_name $port]
      if {[get_property $port direction] eq "input"} {
        lassign [path_of -from $port -path_delay max] end start arrival required
        if {$end ne ""} {
          set edge [get_property [get_property $end endpoint_clock] period]
          puts "figure $tag {$name} setup [expr {$arrival - $start - ($required - $edge)}] $label"
        }
        lassign [path_of -from $port -path_delay min] end start arrival required
        if {$end ne ""} {
          puts "figure $tag {$name} hold [expr {$required - ($arrival - $start)}] $label"
        }
      } else {
        lassign [path_of -to $port -path_delay max] end start arrival required
        if {$end ne ""} { puts "figure $tag {$name} output_max $arrival $label" }
        lassign [path_of -to $port -path_delay min] end start arrival required
        if {$end ne ""} { puts "figure $tag {$name} output_min $arrival $label" }
      }
    }
  }
}
proc worst_slacks {tag} {
  puts "slack $tag setup [sta::time_sta_ui [sta::worst_slack_cmd max]]"
  puts "slack $tag hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"
}
proc crossing_slacks {} {
  foreach {from to} {clk axi_clk axi_clk clk} {
    foreach side {max min} {
      set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -group_path_count 1000 -endpoint_path_count 1]
      set worst ""
      foreach end $ends {
        if {![get_property [get_property $end startpoint] is_port]} {
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
      }
      if {$worst ne ""} { puts "crossing $from $to $side $worst" }
    }
  }
}
"""

BLOCK_TCL = r"""
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design rcd

# The port budgets ask for clock arrivals, which must come from the
# extracted wires, so the parasitics are read ahead of the constraints.
# They are read again after them, because set_load misses nets whose
# reduced model was made for those arrivals.
read_spef $::env(SPEF)
set ::clock_tree_built 1
cd $::env(ROOT)
source $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
"""

MODEL_TCL = r"""
read_liberty $::env(MODEL)
read_verilog $::env(HARNESS)
link_design rcd_harness
cd $::env(ROOT)
source $::env(SDC)

# With an ideal clock the timer takes the model's clock tree delay off every
# check, as if the top balanced its tree to the block's registers.
set_propagated_clock [all_clocks]
"""


def run_timer(script, environment, log):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as file:
        file.write(script)
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", file.name],
                            env=environment, capture_output=True, text=True, timeout=1800)
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0 or re.search(r"^Error", result.stdout + result.stderr, re.M):
        raise Missing(f"timer session failed, see {log}")
    return result.stdout


def parse_session(text):
    figures, slacks, crossings = {}, {}, {}
    for line in text.splitlines():
        words = re.findall(r"\{[^}]*\}|\S+", line)
        if words[:1] == ["figure"]:
            tag, name, kind, value = words[1], words[2].strip("{}"), words[3], float(words[4])
            worse = min if kind == "output_min" else max
            key = (tag, name, kind)
            figures[key] = worse(figures.get(key, value), value)
        elif words[:1] == ["slack"]:
            slacks[(words[1], words[2])] = float(words[3])
        elif words[:1] == ["crossing"]:
            crossings[(words[1], words[2], words[3])] = float(words[4])
    return figures, slacks, crossings


def harness(netlist, path):
    text = Path(netlist).read_text()
    header = re.search(r"module\s+rcd\s*\((.*?)\);(.*?)(?=^\s*(?:wire|assign|\w+_ASAP7|fakeram))",
                       text, re.S | re.M)
    if not header:
        raise Missing(f"no module rcd header in {netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    declarations = [line.strip() for line in header.group(2).splitlines()
                    if re.match(r"\s*(input|output)\b", line)]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    Path(path).write_text(f"module rcd_harness ({', '.join(names)});\n  " + "\n  ".join(declarations)
                          + f"\n  rcd u_rcd (\n    {connections});\nendmodule\n")


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", text, re.S | re.M)
    if not size or not obstruction:
        raise Missing(f"{path} has no SIZE or no OBS section")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", body)
        pins[name] = (use.group(1) if use else "SIGNAL", shapes(body))
    return (float(size.group(1)), float(size.group(2))), pins, shapes(obstruction.group(1))


def shapes(body):
    found, layer = [], None
    for line in body.splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            found.append((layer, *map(float, match.groups())))
    return found


def covered_area(rects):
    edges = sorted({y for rect in rects for y in (rect[1], rect[3])})
    area = 0.0
    for bottom, top in zip(edges, edges[1:]):
        spans = sorted((x0, x1) for x0, y0, x1, y1 in rects if y0 <= bottom and y1 >= top)
        reach = None
        for x0, x1 in spans:
            if reach is None or x0 > reach:
                area += (x1 - x0) * (top - bottom)
                reach = x1
            elif x1 > reach:
                area += (x1 - reach) * (top - bottom)
                reach = x1
    return area


def clip(rect, width, height):
    x0, y0, x1, y1 = rect
    return max(x0, 0), max(y0, 0), min(x1, width), min(y1, height)


def edge_of(rect, width, height):
    layer, x0, y0, x1, y1 = rect
    if x0 == 0:
        return "west"
    if x1 == width:
        return "east"
    if y0 == 0:
        return "south"
    if y1 == height:
        return "north"
    return "inside"


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise Missing(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    used = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+)\b", text))
    pins = {}
    for entry in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        name, body = entry.split(None, 1)
        layer = re.search(r"\+\s*LAYER\s+(\S+)", body)
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        if layer and place:
            pins[name] = (layer.group(1), int(place.group(1)), int(place.group(2)))
    return ((x1 - x0) / scale, (y1 - y0) / scale), (x0, y0, x1, y1), pins, used


def def_edge(place, die):
    x, y = place
    x0, y0, x1, y1 = die
    gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(gaps, key=gaps.get)


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def table(rows):
    header = ("Item", "Corner", "Views", "Sign-off", "Difference")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(5)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ps(value):
    return f"{value:+.1f}" if value is not None else "missing"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs-ss", required=True)
    parser.add_argument("--libs-ff", required=True)
    arguments = parser.parse_args()

    views = Path(arguments.views)
    work = Path(arguments.work)
    signoff = Path(arguments.signoff)
    root = Path.cwd()
    work.mkdir(parents=True, exist_ok=True)

    needed = [views / name for name in ("rcd.v", "rcd.spef", "rcd.lef", "rcd_ss.lib", "rcd_ff.lib",
                                        "rcd_func_ss.sdc", "rcd_func_ff.sdc")]
    needed += [signoff / "report.json", Path(arguments.netlist), Path(arguments.layout_def), Path(arguments.sdc)]
    needed += [signoff / "parasitics" / f"{corner}.spef" for corner in CORNERS]
    needed += [work / f"rcd_func_{corner.lower()}.sdc" for corner in CORNERS]
    absent = [str(path) for path in needed if not path.is_file()]
    if absent:
        raise Missing("missing: " + ", ".join(absent))

    # The views are compared with the sign-off's timing, so its timing checks
    # must have passed, whatever else the sign-off left open
    report = json.loads((signoff / "report.json").read_text())
    timing = ("parasitics", "slack", "corners", "clocks")
    failed = [name for name in timing if report.get("checks", {}).get(name, {}).get("status") != "pass"]
    if failed:
        raise Missing(f"the sign-off's {', '.join(failed)} did not pass (verdict {report.get('verdict')})")
    figures = report["figures"]
    layout = str(Path(arguments.layout_def).resolve().relative_to(root.resolve())) \
        if Path(arguments.layout_def).resolve().is_relative_to(root.resolve()) else arguments.layout_def
    digest = hashlib.sha256(Path(arguments.layout_def).read_bytes()).hexdigest()
    if report["inputs"].get(arguments.layout_def, report["inputs"].get(layout)) != digest:
        raise Missing(f"the sign-off in {signoff} was not run on {arguments.layout_def}")

    # One corner a session, as the sign-off times them
    interfaces = "set ::interfaces {" + " ".join(f"{{{name}}} {{{ports}}}" for name, ports in INTERFACES) + "}\n"
    harness(views / "rcd.v", work / "compare_harness.v")
    libs = {"SS": arguments.libs_ss, "FF": arguments.libs_ff}
    jobs = []
    for corner in CORNERS:
        base = dict(os.environ, ROOT=str(root), LIBS=libs[corner])
        jobs.append((f"signoff_{corner}", BLOCK_TCL + interfaces + FIGURES_TCL
                     + "worst_slacks signoff\ncrossing_slacks\ninterface_figures ocv\n",
                     dict(base, NETLIST=arguments.netlist, SPEF=str(signoff / "parasitics" / f"{corner}.spef"),
                          SDC=arguments.sdc)))
        jobs.append((f"block_{corner}", BLOCK_TCL + interfaces + FIGURES_TCL + "interface_figures block\n",
                     dict(base, NETLIST=arguments.netlist, SPEF=str(signoff / "parasitics" / f"{corner}.spef"),
                          SDC=str(work / f"rcd_func_{corner.lower()}.sdc"))))
        jobs.append((f"views_{corner}", BLOCK_TCL + FIGURES_TCL + "worst_slacks views\n",
                     dict(base, NETLIST=str(views / "rcd.v"), SPEF=str(views / "rcd.spef"),
                          SDC=str(views / f"rcd_func_{corner.lower()}.sdc"))))
        jobs.append((f"model_{corner}", MODEL_TCL + interfaces + FIGURES_TCL + "interface_figures model\n",
                     dict(base, MODEL=str(views / f"rcd_{corner.lower()}.lib"), HARNESS=str(work / "compare_harness.v"),
                          SDC=str(work / f"rcd_func_{corner.lower()}.sdc"))))
    with ThreadPoolExecutor(max_workers=2) as pool:
        outputs = dict(zip([job[0] for job in jobs],
                           pool.map(lambda job: run_timer(job[1], job[2], work / f"compare_{job[0]}.log"), jobs)))

    parsed = {corner: [{}, {}, {}] for corner in CORNERS}
    for name, text in outputs.items():
        corner = name.split("_")[-1]
        for index, part in enumerate(parse_session(text)):
            parsed[corner][index].update(part)

    rows, failures = [], []

    # Liberty models against the routed block
    kinds = [("setup", "input setup"), ("hold", "input hold"),
             ("output_max", "clock to output, max"), ("output_min", "clock to output, min")]
    for name, _ in INTERFACES:
        for kind, label in kinds:
            for corner in CORNERS:
                found = parsed[corner][0]
                model = found.get(("model", name, kind))
                block = found.get(("block", name, kind))
                derated = found.get(("ocv", name, kind))
                if model is None and block is None and derated is None:
                    continue
                if model is None or block is None or derated is None:
                    failures.append(f"{name} {label} {corner}: model {model}, block {block}, with OCV {derated}")
                    continue
                difference = model - block
                if abs(difference) > LIBERTY_TOLERANCE:
                    failures.append(f"{name} {label} {corner}: model {model:.1f} ps, block {block:.1f} ps")
                rows.append((f"{name}, {label} (ps)", corner, f"{model:.1f}",
                             f"{block:.1f} ({derated:.1f} with OCV)", ps(difference)))
    for name, _ in INTERFACES:
        if not any(key[1] == name for corner in CORNERS for key in parsed[corner][0]):
            failures.append(f"{name}: no figure from the model or the block")

    # Netlist and parasitics of the views
    for corner in CORNERS:
        slacks = parsed[corner][1]
        for check, side in (("setup", "setup"), ("hold", "hold")):
            key = f"{check}_slack_func_{corner}_ns"
            if key not in figures or ("views", side) not in slacks or ("signoff", side) not in slacks:
                failures.append(f"worst {check} slack at {corner} missing")
                continue
            expected = figures[key] * 1000
            views_slack = slacks[("views", side)]
            rerun = slacks[("signoff", side)]
            if abs(views_slack - expected) > SLACK_TOLERANCE or abs(rerun - expected) > SLACK_TOLERANCE:
                failures.append(f"worst {check} slack at {corner}: views {views_slack:.1f}, "
                                f"sign-off {expected:.1f}, timer on its parasitics {rerun:.1f} ps")
            rows.append((f"Views netlist and SPEF, worst {check} slack, func (ps)", corner,
                         f"{views_slack:.1f}", f"{expected:.1f}", ps(views_slack - expected)))

    # Abstract against the layout
    (width, height), pins, obstructions = read_lef(views / "rcd.lef")
    (die_width, die_height), die, def_pins, used = read_def(arguments.layout_def)
    rows.append(("LEF outline (um)", "", f"{width:g} x {height:g}", f"{die_width:g} x {die_height:g}",
                 "equal" if (width, height) == (die_width, die_height) else "differs"))
    if (width, height) != (die_width, die_height):
        failures.append("LEF outline differs from the die")

    lef_sides, def_sides = {}, {}
    for name, (use, rects) in pins.items():
        if use in ("POWER", "GROUND") or not rects:
            continue
        edges = {edge_of(rect, width, height) for rect in rects}
        layers = {rect[0] for rect in rects}
        key = ("/".join(sorted(edges)), "/".join(sorted(layers)))
        lef_sides[key] = lef_sides.get(key, 0) + 1
    for name, (layer, x, y) in def_pins.items():
        if name in pins and pins[name][0] in ("POWER", "GROUND"):
            continue
        key = (def_edge((x, y), die), layer)
        def_sides[key] = def_sides.get(key, 0) + 1
    for key in sorted(set(lef_sides) | set(def_sides)):
        views_count, layout_count = lef_sides.get(key, 0), def_sides.get(key, 0)
        rows.append((f"LEF signal pins, {key[0]} edge, {key[1]}", "", views_count, layout_count,
                     "equal" if views_count == layout_count else views_count - layout_count))
        if views_count != layout_count or key[0] in ("north", "south", "inside"):
            failures.append(f"signal pins on the {key[0]} edge, {key[1]}: LEF {views_count}, layout {layout_count}")
    if not lef_sides:
        failures.append("the LEF has no signal pins")

    for supply in ("VDD", "VSS"):
        use, rects = pins.get(supply, ("", []))
        layers = sorted({rect[0] for rect in rects})
        rows.append((f"LEF {supply} pin shapes", "", f"{len(rects)} on {'/'.join(layers) or 'none'}",
                     "M9", "equal" if layers == ["M9"] else "differs"))
        if layers != ["M9"]:
            failures.append(f"{supply} pin shapes on {layers}, not M9 alone")

    # The only openings allowed are those around the pins of the layer
    outline = width * height
    for layer in sorted(used, key=lambda name: int(name[1:])):
        blocked = [clip(rect[1:], width, height) for rect in obstructions if rect[0] == layer]
        openings = [clip((x0 - PIN_OPENING, y0 - PIN_OPENING, x1 + PIN_OPENING, y1 + PIN_OPENING), width, height)
                    for use, rects in pins.values() for shape, x0, y0, x1, y1 in rects if shape == layer]
        share = 100 * covered_area(blocked) / outline
        closed = 100 * covered_area(blocked + openings) / outline
        rows.append((f"LEF blockage on {layer} (% of outline)", "", f"{share:.2f} ({closed:.2f} with pins)",
                     "used", "met" if closed >= CLOSED_SHARE else "short"))
        if closed < CLOSED_SHARE:
            failures.append(f"{layer} is used by the layout but {100 - closed:.2f}% of it is open away from pins")
    if not used:
        failures.append("no routing layer found in the layout")

    print(table(rows))

    # Clock window and insertion delays
    print()
    window = {}
    for corner in CORNERS:
        crossing = parsed[corner][2]
        keys = [(a, b, side) for a, b in (("clk", "axi_clk"), ("axi_clk", "clk")) for side in ("max", "min")]
        if any(key not in crossing for key in keys):
            failures.append(f"crossing slacks at {corner} missing")
            continue
        early = max(-crossing[("clk", "axi_clk", "max")], -crossing[("axi_clk", "clk", "min")])
        late = min(crossing[("clk", "axi_clk", "min")], crossing[("axi_clk", "clk", "max")])
        window[corner] = (early, late)
        insertion = [figures.get(f"clock_arrival_{clock}_func_{corner}_ns") for clock in ("clk", "axi_clk")]
        if None in insertion:
            failures.append(f"clock arrivals at {corner} missing from the sign-off report")
            continue
        print(f"{corner}: clk to axi_clk setup {crossing[('clk', 'axi_clk', 'max')]:.1f} ps, "
              f"hold {crossing[('clk', 'axi_clk', 'min')]:.1f} ps; axi_clk to clk setup "
              f"{crossing[('axi_clk', 'clk', 'max')]:.1f} ps, hold {crossing[('axi_clk', 'clk', 'min')]:.1f} ps; "
              f"axi_clk may arrive {early:+.1f} to {late:+.1f} ps after clk; insertion delay "
              f"clk {insertion[0] * 1000:.1f} ps, axi_clk {insertion[1] * 1000:.1f} ps")
    if len(window) == len(CORNERS):
        early = max(value[0] for value in window.values())
        late = min(value[1] for value in window.values())
        print(f"axi_clk at the ports, relative to clk, at every corner: {early:+.1f} to {late:+.1f} ps")
        if early > late:
            failures.append("no common window for axi_clk")

    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Missing, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
