#!/usr/bin/env python3
# ============================================================================
# hold_classes.py: hold buffers counted by the path they pad
# ============================================================================

import argparse
import collections
import fnmatch
import re
import statistics
import sys

SRAM = "SRAM write data and address"
SCAN_PINS = {"SI", "SE"}
ADDED = re.compile(r"^eco: added (\S+) (\S+)$")
RESIZED = re.compile(r"^eco: resized (\S+) (\S+) to (\S+)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SUMMARY = re.compile(r"^eco: (\d+) cells added, (\d+) resized, (\d+) removed")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class HoldError(Exception):
    pass


def read_table(path):
    buffers = {}
    spares = {}
    worst = {}
    with open(path) as table:
        rows = [line.rstrip("\n").split("\t") for line in table]
    if not rows or rows[-1] != ["end"]:
        raise HoldError(f"{path}: ends early")
    for row in rows:
        if row[0] == "worst":
            worst[row[1]] = float(row[2])
        elif row[0] == "hold":
            buffers[row[1]] = {"master": row[2], "feeds": [], "paths": []}
        elif row[0] == "feed":
            buffers[row[1]]["feeds"].append({"kind": row[2], "pin": row[3], "name": row[4]})
        elif row[0] == "path":
            (name, mode, slack, launch, capture, start_kind, start_pin, start,
             end_kind, end_pin, end) = row[1:]
            buffers[name]["paths"].append({"mode": mode, "slack": float(slack), "launch": launch,
                                           "capture": capture, "start_kind": start_kind, "start_pin": start_pin,
                                           "start": start, "end_kind": end_kind, "end_pin": end_pin, "end": end})
        elif row[0] == "spare":
            spares[row[1]] = row[2]
    if not buffers:
        raise HoldError(f"{path}: no hold buffer")
    return buffers, spares, worst


def read_log(path):
    added = {}
    resized = {}
    with open(path) as log:
        for line in log:
            match = ADDED.match(line.strip())
            if match:
                added[match.group(1)] = match.group(2)
            match = RESIZED.match(line.strip())
            if match:
                resized[match.group(1)] = (match.group(2), match.group(3))
    return added, resized


# ----------------------------------------------------------------------------
# Count against the plan
# ----------------------------------------------------------------------------

def read_netlist(path):
    instances = {}
    with open(path) as netlist:
        for line in netlist:
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                instances[found.group(2)] = found.group(1)
    if not instances:
        raise HoldError(f"{path}: no cell instance")
    return instances


def check_counts(args):
    instances = read_netlist(args.netlist)
    added, _ = read_log(args.log)
    with open(args.log) as log:
        summaries = [SUMMARY.match(line.strip()) for line in log if SUMMARY.match(line.strip())]
    if len(summaries) != 1:
        raise HoldError(f"{args.log}: {len(summaries)} summary lines of the routed repair, expected one")
    if int(summaries[0].group(1)) != len(added):
        raise HoldError(f"{args.log}: the summary gives {summaries[0].group(1)} cells added, {len(added)} are listed")

    buffers = {name for name in instances if name.startswith("hold")}
    routed = {name for name in buffers if name in added}
    gone = sorted(name for name in added if name.startswith("hold") and name not in instances)
    tree = buffers - routed
    lines = [args.title, "",
             f"Hold buffers in {args.netlist}: {len(routed)} from the routed repair (at most {args.routed_max}), "
             f"{len(tree)} from the tree stage, {len(buffers)} in all (at most {args.total_max})",
             f"The routed repair's log names {sum(1 for name in added if name.startswith('hold'))} hold buffers, "
             f"{len(gone)} of them no longer in the netlist", ""]
    misses = []
    if len(routed) > args.routed_max:
        misses.append(f"{len(routed)} hold buffers from the routed repair, more than {args.routed_max}")
    if len(buffers) > args.total_max:
        misses.append(f"{len(buffers)} hold buffers from the tree stage and the routed repair, more than "
                      f"{args.total_max}")
    lines += [f"check-hold-buffers: {miss}" for miss in misses]
    lines.append(f"check-hold-buffers: FAIL, {len(misses)} of the hold buffer targets missed" if misses else
                 "check-hold-buffers: pass, both counts within their bounds")
    return lines, bool(misses)


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def clock_classes(reference, other):
    return {(reference, reference): f"within {reference}", (reference, other): f"{reference} to {other}",
            (other, reference): f"{other} to {reference}", (other, other): f"within {other}"}


def classify(path, scan_ports, pairs):
    scan_port = any(fnmatch.fnmatchcase(name, pattern) for pattern in scan_ports
                    for name in [path["start_pin"] if path["start_kind"] == "port" else "",
                                 path["end_pin"] if path["end_kind"] == "port" else ""])
    if path["end_kind"] == "sram":
        return SRAM
    if (path["end_kind"] == "cell" and path["end_pin"] in SCAN_PINS) or scan_port:
        return "scan"
    if "port" in (path["start_kind"], path["end_kind"]):
        return "ports"
    if (path["launch"], path["capture"]) not in pairs:
        raise HoldError(f"path from {path['start']} to {path['end']} on clocks {path['launch']} and {path['capture']}")
    return pairs[path["launch"], path["capture"]]


def main():
    parser = argparse.ArgumentParser(description="Hold buffers by class, or their count against bounds")
    parser.add_argument("--log", required=True, help="log of the routed repair")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", help="raw table of the timer session")
    parser.add_argument("--clocks", nargs=2, metavar=("REFERENCE", "OTHER"))
    parser.add_argument("--scan-ports", help="port name patterns of the scan interface")
    parser.add_argument("--spare-flavour", help="planned flavour of the spare cells (R, L or SL)")
    parser.add_argument("--tsv")
    parser.add_argument("--netlist", help="routed netlist: count its hold buffers in place of the classes")
    parser.add_argument("--routed-max", type=int, help="with --netlist, bound of the routed repair's buffers")
    parser.add_argument("--total-max", type=int, help="with --netlist, bound of all hold buffers")
    args = parser.parse_args()

    if args.netlist:
        if args.routed_max is None or args.total_max is None:
            parser.error("--netlist needs --routed-max and --total-max")
        try:
            lines, missed = check_counts(args)
        except (HoldError, OSError) as error:
            sys.exit(f"check-hold-buffers: {error}")
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        sys.exit(1 if missed else 0)
    if None in (args.table, args.clocks, args.scan_ports, args.spare_flavour, args.tsv):
        parser.error("--table, --clocks, --scan-ports, --spare-flavour and --tsv are needed without --netlist")

    try:
        buffers, spares, worst = read_table(args.table)
        added, resized = read_log(args.log)
        missing = sorted(name for name in added if name.startswith("hold") and name not in buffers)
        if missing:
            raise HoldError(f"{len(missing)} buffers of {args.log} are not in the layout ({', '.join(missing[:5])})")

        scan_ports = args.scan_ports.split()
        pairs = clock_classes(*args.clocks)
        records = []
        mixed = 0
        for name in sorted(buffers, key=lambda name: (len(name), name)):
            buffer = buffers[name]
            origin = "routed repair" if name in added else "tree stage"
            if not buffer["paths"]:
                records.append((name, buffer, origin, "untimed", None))
                continue
            path = min(buffer["paths"], key=lambda path: path["slack"])
            classes = {classify(other_path, scan_ports, pairs) for other_path in buffer["paths"]}
            mixed += len(classes) > 1
            records.append((name, buffer, origin, classify(path, scan_ports, pairs), path))
        if all(record[3] == "untimed" for record in records):
            raise HoldError("no hold path through any hold buffer")
    except HoldError as error:
        sys.exit(f"hold-classes: {error}")

    counts = collections.defaultdict(collections.Counter)
    slacks = collections.defaultdict(list)
    examples = {}
    for name, buffer, origin, group, path in records:
        counts[group][origin] += 1
        if path:
            slacks[group].append(path["slack"])
            if group not in examples or path["slack"] < examples[group]["slack"]:
                examples[group] = path

    rows = []
    for group in list(pairs.values()) + [SRAM, "scan", "ports", "untimed"]:
        if group not in counts:
            continue
        values = slacks[group]
        example = examples.get(group)
        rows.append([group, str(counts[group]["routed repair"]), str(counts[group]["tree stage"]),
                     str(sum(counts[group].values())),
                     f"{min(values):.1f}" if values else "-", f"{statistics.median(values):.1f}" if values else "-",
                     f"{example['start']} -> {example['end']}" if example else "-"])
    total = collections.Counter()
    for group in counts.values():
        total.update(group)
    rows.append(["total", str(total["routed repair"]), str(total["tree stage"]), str(sum(total.values())), "", "", ""])

    header = ["Class", "Routed repair", "Tree stage", "Total", "Least FF", "Median FF", "Worst path through a buffer"]
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    format_row = lambda row: "  ".join(cell.ljust(width) if index in (0, 6) else cell.rjust(width)
                                       for index, (cell, width) in enumerate(zip(row, widths))).rstrip()
    lines = [args.title, "",
             "Hold buffers by the worst hold path through them at FF, in either mode (slack in ps)", "",
             format_row(header), "  ".join("-" * width for width in widths)]
    lines += [format_row(row) for row in rows]

    routed_resized = sorted(name for name in resized if name.startswith("hold"))
    off_flavour = sorted(name for name, master in spares.items()
                         if not FLAVOUR.search(master) or FLAVOUR.search(master).group(1) != args.spare_flavour)
    others = sorted(name for name in added if name not in buffers)
    lines += ["",
              f"{total['routed repair']} hold buffers added by the routed repair ({len(others)} other cells added), "
              f"{total['tree stage']} from the tree stage, {len(routed_resized)} of them resized by the routed repair.",
              f"{mixed} buffers carry paths of more than one class. Worst hold at FF: func {worst['func']:.1f}, "
              f"shift {worst['shift']:.1f}.",
              f"{len(off_flavour)} of {len(spares)} spare cells are not of the planned flavour {args.spare_flavour}"
              + (": " + ", ".join(f"{name} {spares[name]}" for name in off_flavour) if off_flavour else ".")]

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.tsv, "w") as out:
        out.write("buffer\tmaster\torigin\tclass\tmode\thold_ff_ps\tlaunch\tcapture\tstartpoint\tendpoint\tfeeds\n")
        for name, buffer, origin, group, path in records:
            feeds = ",".join(feed["name"] for feed in buffer["feeds"])
            if path:
                out.write(f"{name}\t{buffer['master']}\t{origin}\t{group}\t{path['mode']}\t{path['slack']:.3f}\t"
                          f"{path['launch']}\t{path['capture']}\t{path['start']}\t{path['end']}\t{feeds}\n")
            else:
                out.write(f"{name}\t{buffer['master']}\t{origin}\t{group}\t-\t-\t-\t-\t-\t-\t{feeds}\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
