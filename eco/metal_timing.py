#!/usr/bin/env python3
# ============================================================================
# metal_timing.py: changed-logic timing table against the start layout
# ============================================================================

import argparse
import sys

CHECKS = (("func", "setup"), ("func", "hold"), ("shift", "setup"), ("shift", "hold"))


def read_table(path):
    """Rows of a timing table by kind, name, mode and check."""
    rows = {}
    order = []
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        sys.exit(f"metal_timing.py: {path} has no end, so the timing run stopped early")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) == 5 and fields[4] in ("none", "absent"):
            kind, name, mode, check, state = fields
            rows[(kind, name, mode, check)] = {"state": state}
        elif len(fields) == 5 and fields[0] == "block":
            kind, name, mode, check, slack = fields
            rows[(kind, name, mode, check)] = {"state": "timed", "slack": float(slack)}
        elif len(fields) == 9:
            kind, name, mode, check, slack, start, end, launch, capture = fields
            rows[(kind, name, mode, check)] = {"state": "timed", "slack": float(slack), "start": start,
                                               "end": end, "launch": launch, "capture": capture}
        else:
            sys.exit(f"metal_timing.py: {path}:{number}: cannot read '{line.rstrip()}'")
        if (fields[0], fields[1]) not in order:
            order.append((fields[0], fields[1]))
    if not rows:
        sys.exit(f"metal_timing.py: {path} holds no row")
    return rows, order


def slack_text(row):
    if row is None:
        return "-"
    if row["state"] != "timed":
        return row["state"]
    return f"{row['slack']:+.1f}"


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Changed-logic timing table")
    parser.add_argument("--start", required=True, help="table of the start layout")
    parser.add_argument("--corrected", required=True, help="table of the corrected layout")
    parser.add_argument("--hold", nargs="+", required=True, help="LAUNCH:CAPTURE=PS hold margins at FF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    margins = {}
    for item in args.hold:
        try:
            clocks, value = item.split("=")
            launch, capture = clocks.split(":")
            margins[(launch, capture)] = float(value)
        except ValueError:
            sys.exit(f"metal_timing.py: cannot read hold margin '{item}'")

    start, _ = read_table(args.start)
    corrected, order = read_table(args.corrected)
    faults = []

    def margin(row):
        key = (row["launch"], row["capture"])
        if key not in margins:
            faults.append(f"no hold margin is given from {key[0]} to {key[1]}")
            return 0.0
        return margins[key]

    # Changed logic
    rows = []
    for kind, name in order:
        if kind not in ("new", "endpoint"):
            continue
        for mode, check in CHECKS:
            row = corrected.get((kind, name, mode, check))
            before = start.get((kind, name, mode, check))
            label = f"through {name}" if kind == "new" else f"to {name}"
            if row is None or row["state"] != "timed":
                faults.append(f"{label} has no {mode} {check} path")
                rows.append((label, mode, check, "-", "-", slack_text(before), slack_text(row), "-", "FAIL"))
                continue
            need = margin(row) if check == "hold" else 0.0
            result = "met" if row["slack"] >= need else "FAIL"
            if result != "met":
                faults.append(f"{label}: {mode} {check} {row['slack']:+.1f} ps, {need:.0f} ps needed")
            rows.append((label, mode, check, f"{row['start']} ({row['launch']})", f"{row['end']} ({row['capture']})",
                         slack_text(before), slack_text(row), f"{need:.0f}", result))
    if not any(kind == "new" for kind, _ in order) or not any(kind == "endpoint" for kind, _ in order):
        faults.append(f"{args.corrected} has no new net or no endpoint")
    lines = table("Changed logic, setup at SS and hold at FF (ps)",
                  ("Path", "Mode", "Check", "Worst from", "To", "1.2", "1.3", "Needs", "Result"), rows)

    # Existing nets routed again
    rows = []
    for kind, name in order:
        if kind != "rerouted":
            continue
        for mode, check in CHECKS:
            row = corrected.get((kind, name, mode, check))
            before = start.get((kind, name, mode, check))
            if row is None:
                faults.append(f"through {name} is missing from {args.corrected}")
                continue
            if row["state"] != "timed":
                result = "untimed" if before and before["state"] == row["state"] else "FAIL"
                if result == "FAIL":
                    faults.append(f"through {name} has no {mode} {check} path in the corrected layout")
                rows.append((name, mode, check, slack_text(before), slack_text(row), "-", result))
                continue
            need = margin(row) if check == "hold" else 0.0
            no_worse = before is not None and before["state"] == "timed" and row["slack"] >= before["slack"]
            result = "met" if row["slack"] >= need else ("no worse" if no_worse else "FAIL")
            if result == "FAIL":
                faults.append(f"through {name}: {mode} {check} {row['slack']:+.1f} ps, {need:.0f} ps needed")
            rows.append((name, mode, check, slack_text(before), slack_text(row), f"{need:.0f}", result))
    lines += table("Existing nets routed again, worst path through the net (ps)",
                   ("Net", "Mode", "Check", "1.2", "1.3", "Needs", "Result"), rows)

    # Whole block
    rows = []
    for scene in ("ss", "ff", "ss_shift", "ff_shift"):
        for check in ("setup", "hold"):
            mode = "shift" if "shift" in scene else "func"
            row = corrected.get(("block", scene, mode, check))
            before = start.get(("block", scene, mode, check))
            if row is None or before is None:
                faults.append(f"the block's {check} at {scene} is missing")
                continue
            change = row["slack"] - before["slack"]
            result = "met" if row["slack"] >= 0 else "FAIL"
            if result != "met":
                faults.append(f"the block's {check} at {scene} is {row['slack']:+.1f} ps")
            rows.append((mode, scene.split("_")[0].upper(), check, slack_text(before), slack_text(row),
                         f"{change:+.1f}", result))
    lines += table("Whole block, worst slack on the extraction of each layout (ps)",
                   ("Mode", "Corner", "Check", "1.2", "1.3", "Change", "Result"), rows)

    lines += [f"FAULT {fault}" for fault in faults]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit(f"metal_timing.py: {len(faults)} faults, table in {args.out}")


main()
