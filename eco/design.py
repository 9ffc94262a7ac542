#!/usr/bin/env python3
# ============================================================================
# design.py: design description of the patched copy
# ============================================================================

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(description="Design description whose paths reach the patched copy")
parser.add_argument("--design", required=True, help="design.json of the copy")
parser.add_argument("--root", required=True, help="folder of the copy, from the project's root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))


def moved(path):
    target = os.path.join(args.root, path)
    if not os.path.exists(target):
        sys.exit(f"design.py: {path} is not in the copy")
    return target


# Sources, bench, model and constraints come from the copy. The
# specification and the layout settings are those of the project.
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]

# Sign-off runs the bench from the project's root, whose cases are those of
# 1.0, so each run names the copy's cases folder
if len(design["bench"]["data"]) != 1:
    sys.exit("design.py: the bench must have exactly one data folder, its cases")
design["bench"]["plusargs"] = [f"{plusargs} +cases={design['bench']['data'][0]}"
                               for plusargs in design["bench"]["plusargs"]]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
