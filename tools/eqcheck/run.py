#!/usr/bin/env python3
# ============================================================================
# run.py: equivalence of a netlist with the RTL
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--top", default="rcd")
parser.add_argument("--libs", required=True, help="Liberty files, space separated")
parser.add_argument("--hints", action="append", default=[])
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--tie-open", action="append", default=[],
                    help="PIN=VALUE for scan flops whose PIN is left open")
parser.add_argument("--budget", type=int, default=3600, help="wall-clock seconds")
parser.add_argument("--rename", action="append", default=[], metavar="CELL=REGISTER",
                    help="a spare flop that implements an RTL register, named as synthesis names it")
parser.add_argument("--before-copies",
                    help="the same netlist before the register copies of the layout")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--differences", metavar="FILE",
                    help="where a proof that finds the designs unequal lists the outputs that differ")
parser.add_argument("rtl", nargs="+")
args = parser.parse_args()

# Folders
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the resolved work folder with every input copied one level below.
root = os.getcwd()
work = os.path.realpath(args.work)
inputs = os.path.join(work, "in")
shutil.rmtree(work, ignore_errors=True)
os.makedirs(inputs)
libs = args.libs.split()
rtl = [os.path.join(root, path) for path in args.rtl]
if args.differences:
    differences = os.path.join(root, args.differences)
    if os.path.exists(differences):
        os.remove(differences)


def run(command, log):
    with open(os.path.join(work, log), "w") as out:
        return subprocess.run(command, cwd=work, stdout=out, stderr=subprocess.STDOUT).returncode


# Reference
reference = ["gatesyn", "ref", "--top", args.top, "-o", "in/ref.v", "--findings", "in/findings.txt"]
for lib in libs:
    reference += ["--lib", lib]
for port in args.remove_port:
    reference += ["--remove-port", port]
if run(reference + rtl, "ref.log") != 0:
    sys.exit(f"equivalence: reference not written, see {work}/ref.log")

# Prepared netlists
# Scan inputs stay open until the chains are stitched; with scan_en held at
# 0 their value is never read, so the copy ties them to a constant.


def prepared(path, name):
    with open(os.path.join(root, path)) as source:
        netlist = source.read()
    for port in args.remove_port:
        netlist = re.sub(rf"(module\s+{args.top}\s*\([^;]*?)\b{port}\s*,\s*", r"\1", netlist, count=1)
        netlist = re.sub(rf"(module\s+{args.top}\s*\([^;]*?),\s*{port}\s*\)", r"\1)", netlist, count=1)
        netlist = re.sub(rf"\boutput(\s+\[[^\]]+\])?\s+{port}\s*;", rf"wire\1 {port};", netlist, count=1)
    for tie in args.tie_open:
        pin, value = tie.split("=")

        def tied(match):
            if f".{pin}(" in match[0]:
                return match[0]
            return f"{match[1]}.{pin}(1'b{value}),\n    {match[2]}"

        netlist = re.sub(r"(\bSDF\w+\s+\S+\s*\()([^;]*?\);)", tied, netlist)

    # A spare flop taken into use keeps its layout name, so the copy gives it
    # the register's name, which is the one the proof pairs by.
    for pair in args.rename:
        cell, register = pair.split("=")
        netlist, count = re.subn(rf"(\bSDF\w+\s+){re.escape(cell)}(\s*\()", rf"\1\\{register} \2", netlist)
        if count != 1:
            sys.exit(f"equivalence: {cell} found {count} times in {path}")
    with open(os.path.join(inputs, name), "w") as copy:
        copy.write(netlist)
    return f"in/{name}"


netlist = prepared(args.netlist, "net.v")
before = prepared(args.before_copies, "before.v") if args.before_copies else None

# Hints
hint_paths = []
for number, folder in enumerate(args.hints):
    target = os.path.join(inputs, f"hints{number}")
    shutil.copytree(os.path.join(root, folder), target)
    hint_paths.append(f"in/hints{number}")

# Jobs


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


constants = ", ".join(f"{name}: {value}" for name, value in (pair.split("=") for pair in args.constant))


def check(name, golden, candidate, settings, target):
    job = [
        "input_paths:",
        f"  - {quoted(golden)}",
        f"  - {quoted(candidate)}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        *settings,
        f"clock: {quoted(args.clock)}",
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        f"report_json: {name}.json",
    ]
    with open(os.path.join(work, f"{name}.yaml"), "w") as out:
        out.write("\n".join(job) + "\n")
    start = time.time()
    status = run(["eqcheck", "--config", f"{name}.yaml"], f"{name}.log")
    seconds = time.time() - start
    with open(os.path.join(work, f"{name}.log")) as log:
        lines = log.read().splitlines()
    for line in lines[-5:]:
        print(line)
    verdict = "equivalent" if status == 0 else f"not proved (exit {status})"
    print(f"equivalence: {target} {verdict} in {seconds:.0f} s")

    # Exit 1 is the checker's own finding that the designs differ, as opposed
    # to no answer. It stops at the first output that differs, so the list
    # says where a difference shows, not that it shows nowhere else.
    if args.differences and status == 1:
        with open(os.path.join(work, f"{name}.json")) as report:
            points = [item["golden"] for item in json.load(report)["comparison"]["differences"]]
        if points:
            with open(differences, "w") as out:
                out.write("".join(f"{point}\n" for point in points))
            print(f"equivalence: differs at {' '.join(points)}")
    return status == 0


# Netlist against the RTL
to_rtl = ["golden_x: free", "coarse_cells: true", f"hints: {quoted(hint_paths)}"]
first = before or netlist
target = args.before_copies or args.netlist
if not check("rtl", ["in/ref.v", "in/ref.v.boxes"], [first, "in/ref.v.boxes"], to_rtl, target):
    sys.exit(1)

# Register copies
# A copy of a register without a reset powers up apart from its original and
# stays apart until its first load, so no reset sequence makes the netlist
# equal to the RTL. The netlist is taken as golden against the netlist before
# the copies instead. That proof covers every power-up in which each copy
# holds the value of its original.
if before:
    target = f"{args.netlist} against {args.before_copies}, copies powered up as their originals,"
    if not check("copies", [netlist], [before], [], target):
        sys.exit(1)
