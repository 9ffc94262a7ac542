#!/usr/bin/env python3
# ============================================================================
# check_views_sdc.py: hand-off constraints against the project's own
# ============================================================================

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
TOLERANCE = 0.01
SESSIONS = 4
SESSION_THREADS = 2

INTERFACES = [
    ("ADC and rst_n", r"adc_.*|rst_n"),
    ("phase_code", r"phase_code.*"),
    ("nrz_*", r"nrz_.*"),
    ("s_axi_* and axi_rst_n", r"s_axi_.*|axi_rst_n"),
    ("scan_*", r"scan_.*"),
]


class Missing(Exception):
    pass


# ----------------------------------------------------------------------------
# Timer sessions
# ----------------------------------------------------------------------------

# Worst slack of the paths from an input port or to an output port, over
# every path group. A port's own slack property is not used, because on a
# port without paths it gives a figure from the input delay alone.
PORTS_TCL = r"""
proc port_slack {port side} {
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst INF
  foreach path [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
puts "--- slacks"
foreach port [get_ports *] {
  puts "port [get_full_name $port] [get_property $port direction]\
    [port_slack $port max] [port_slack $port min]"
}
puts "--- end"
"""

# The project's constraints, read as sign-off reads them: the wires ahead of
# the constraints, and the SRAMs known as macros from their LEF, so that the
# budget helper leaves them out of the mean clock arrival.
PROJECT_TCL = r"""
foreach lib $::env(LIBS) { read_liberty $lib }
foreach lef $::env(LEFS) { read_lef $lef }
read_verilog $::env(NETLIST)
link_design rcd
read_spef $::env(SPEF)
set ::clock_tree_built 1
cd $::env(ROOT)
source $::env(SDC)
set_propagated_clock [all_clocks]
"""

# The hand-off file, read as an SoC would, with nothing else around it
HANDOFF_TCL = r"""
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design rcd
puts "--- constraints"
read_sdc $::env(SDC)
read_spef $::env(SPEF)
"""


def run_timer(command, script, environment, log):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as file:
        file.write(script)
    try:
        result = subprocess.run(command + [file.name], env=environment, capture_output=True,
                                text=True, timeout=1800)
    finally:
        os.unlink(file.name)
    text = result.stdout + result.stderr
    Path(log).write_text(text)
    if result.returncode != 0 or "--- end" not in text:
        raise Missing(f"timer session failed (exit {result.returncode}), see {log}")
    return text


def parse_slacks(text, log):
    slacks = {}
    section = text.split("--- slacks", 1)[1].split("--- end", 1)[0]
    for line in section.strip().splitlines():
        words = line.split()
        if len(words) != 5 or words[0] != "port":
            raise Missing(f"unread line in {log}: {line}")
        slacks[words[1]] = (words[2], parse_value(words[3], log), parse_value(words[4], log))
    if not slacks:
        raise Missing(f"no port slacks in {log}")
    return slacks


def parse_value(word, log):
    if word in ("INF", "-INF"):
        return math.inf if word == "INF" else -math.inf
    try:
        return float(word)
    except ValueError:
        raise Missing(f"unread slack '{word}' in {log}")


def complaints(text):
    """Errors anywhere, and warnings once the hand-off constraints are read."""
    found = [line for line in text.splitlines() if re.match(r"\s*(\[?ERROR|Error)", line)]
    after = text.split("--- constraints", 1)
    if len(after) < 2:
        return found + ["the session never reached the constraints"]
    found += [line for line in after[1].splitlines() if re.match(r"\s*(\[?WARNING|Warning)", line)]
    return found


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def difference(first, second):
    if math.isinf(first) or math.isinf(second):
        return 0.0 if first == second else math.inf
    return abs(first - second)


def text(value):
    return "none" if math.isinf(value) else f"{value:.2f}"


def worst(slacks, pattern, index):
    values = [figures[index] for name, figures in slacks.items()
              if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))]
    return min(values) if values else math.inf


def table(rows):
    header = ("Mode", "Corner", "Interface", "Setup, project (ps)", "Setup, hand-off (ps)",
              "Hold, project (ps)", "Hold, hand-off (ps)")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(word.ljust(width) for word, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(word).ljust(width) for word, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sdc-func", required=True)
    parser.add_argument("--sdc-shift", required=True)
    parser.add_argument("--libs-ss", required=True)
    parser.add_argument("--libs-ff", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE)
    arguments = parser.parse_args()

    views = Path(arguments.views)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    project_sdc = {"func": arguments.sdc_func, "shift": arguments.sdc_shift}
    libs = {"ss": arguments.libs_ss, "ff": arguments.libs_ff}

    needed = [views / "rcd.v", views / "rcd.spef"] + [Path(project_sdc[mode]) for mode in MODES]
    needed += [views / f"rcd_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    needed += [Path(path) for path in arguments.lefs.split()]
    absent = [str(path) for path in needed if not path.is_file()]
    if absent:
        raise Missing("missing: " + ", ".join(absent))

    for mode in MODES:
        for corner in CORNERS:
            handoff = (views / f"rcd_{mode}_{corner}.sdc").read_text()
            for pattern in (r"^\s*source\b", r"/opt/", r"at_mean_arrival", r"\{\*\}"):
                match = re.search(pattern, handoff, re.M)
                if match:
                    raise Missing(f"rcd_{mode}_{corner}.sdc holds '{match.group(0)}'")

    base = dict(os.environ, ROOT=str(Path.cwd()), NETLIST=str(views / "rcd.v"), SPEF=str(views / "rcd.spef"))
    jobs = []
    for mode in MODES:
        for corner in CORNERS:
            environment = dict(base, LIBS=libs[corner])
            jobs.append(((mode, corner, "project"),
                         ["openroad", "-no_init", "-no_splash", "-threads", str(SESSION_THREADS), "-exit"],
                         PROJECT_TCL + PORTS_TCL,
                         dict(environment, LEFS=arguments.lefs, SDC=project_sdc[mode])))
            jobs.append(((mode, corner, "handoff"),
                         ["sta", "-no_init", "-no_splash", "-threads", str(SESSION_THREADS), "-exit"],
                         HANDOFF_TCL + PORTS_TCL,
                         dict(environment, SDC=str(views / f"rcd_{mode}_{corner}.sdc"))))

    def run(job):
        key, command, script, environment = job
        log = work / f"sdc_{key[0]}_{key[1]}_{key[2]}.log"
        return key, log, run_timer(command, script, environment, log)

    with ThreadPoolExecutor(max_workers=SESSIONS) as pool:
        outputs = {key: (log, output) for key, log, output in pool.map(run, jobs)}

    failures, rows = [], []
    for mode in MODES:
        for corner in CORNERS:
            log, output = outputs[(mode, corner, "handoff")]
            for line in complaints(output):
                failures.append(f"{mode} {corner}: {line.strip()} ({log})")
            project_log, project_output = outputs[(mode, corner, "project")]
            project = parse_slacks(project_output, project_log)
            handoff = parse_slacks(output, log)
            if set(project) != set(handoff):
                failures.append(f"{mode} {corner}: the sessions list different ports")
            timed = [name for name, figures in project.items()
                     if figures[0] in ("input", "output") and not math.isinf(figures[1])]
            if not timed:
                failures.append(f"{mode} {corner}: no port is timed by the project's constraints")
            largest = 0.0
            for name in sorted(set(project) & set(handoff)):
                for index, check in ((1, "setup"), (2, "hold")):
                    gap = difference(project[name][index], handoff[name][index])
                    largest = max(largest, gap)
                    if gap > arguments.tolerance:
                        failures.append(f"{mode} {corner} {name} {check}: project {text(project[name][index])} ps,"
                                        f" hand-off {text(handoff[name][index])} ps")
            for label, pattern in INTERFACES:
                rows.append((mode, corner.upper(), label,
                             text(worst(project, pattern, 1)), text(worst(handoff, pattern, 1)),
                             text(worst(project, pattern, 2)), text(worst(handoff, pattern, 2))))
            print(f"{mode} {corner.upper()}: {len(project)} ports, {len(timed)} timed, largest difference "
                  f"{'none' if math.isinf(largest) else f'{largest:.4f}'} ps")

    print(table(rows))
    print(f"tolerance {arguments.tolerance} ps on every port's worst setup and hold slack")
    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: {len(failures) - 40} more")
    if failures:
        return 1
    print("hand-off constraints match the project's own")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Missing, OSError, KeyError, ValueError, IndexError, subprocess.TimeoutExpired) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
