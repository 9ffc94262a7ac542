#!/usr/bin/env python3
# ============================================================================
# grade_design.py: design description of the 1.0 GHz grade
# ============================================================================
#
# The grade is the release 1.1 function at a faster clock. Its description is
# that of the patched copy, with the grade's clock periods, layout settings
# and constraints. This file writes it; nothing else edits it.

import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Design description of a speed grade")
parser.add_argument("--design", required=True, help="design.json of the release 1.1 copy")
parser.add_argument("--clock", action="append", required=True, metavar="PORT=NS",
                    help="period of a clock port in ns, once for each clock")
parser.add_argument("--config", required=True, help="layout settings of the grade")
parser.add_argument("--sdc", action="append", required=True, help="constraints of the grade, in mode order")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))

periods = {}
for item in args.clock:
    port, _, value = item.partition("=")
    periods[port] = float(value)
ports = [clock["port"] for clock in design["clocks"]]
if sorted(ports) != sorted(periods):
    sys.exit(f"grade_design.py: the design's clocks are {ports}, the grade gives {sorted(periods)}")
for clock in design["clocks"]:
    clock["period_ns"] = periods[clock["port"]]
    clock["target_ns"] = periods[clock["port"]]

design["flow"]["config"] = args.config
design["flow"]["sdc"] = args.sdc

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
