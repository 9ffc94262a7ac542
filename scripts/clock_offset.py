#!/usr/bin/env python3
# ============================================================================
# clock_offset.py: clock offsets and shift tables from two corners
# ============================================================================

import argparse
import statistics
import sys


class OffsetError(Exception):
    pass


def read_corner(path):
    corner = {"sinks": [], "paths": [], "worst": {}, "slews": {}}
    with open(path) as table:
        rows = [line.rstrip("\n").split("\t") for line in table]
    if not rows or rows[-1] != ["end"]:
        raise OffsetError(f"{path}: ends early")
    for row in rows:
        if row[0] == "worst":
            corner["worst"][row[1]] = float(row[2])
        elif row[0] == "slew":
            corner["slews"][row[1]] = float(row[2])
        elif row[0] == "sink":
            kind, clock, pin, arrival = row[1:]
            corner["sinks"].append((kind, clock, pin, float(arrival)))
        elif row[0] == "path":
            kind, check, launch, capture, start_side, end_side, start, end, slack = row[1:]
            corner["paths"].append({"kind": kind, "check": check, "launch": launch, "capture": capture,
                                    "start_side": start_side, "end_side": end_side,
                                    "start": start, "end": end, "slack": float(slack)})
    if not corner["sinks"]:
        raise OffsetError(f"{path}: no clock pin")
    return corner


def paths(corner, kind, check, launch=None, capture=None):
    return [path for path in corner["paths"] if path["kind"] == kind and path["check"] == check
            and (launch is None or path["launch"] == launch) and (capture is None or path["capture"] == capture)]


def worst(selected):
    return min(path["slack"] for path in selected) if selected else None


def shifts(low, high, step):
    return list(range(low, high + 1, step))


def text_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(f"{cell:>{width}}" if index else f"{cell:<{width}}"
                       for index, (cell, width) in enumerate(zip(line, widths)))
             for line in [header] + rows]
    rule = "  ".join("-" * width for width in widths)
    return [lines[0], rule] + lines[1:]


def figure(value):
    return "-" if value is None else f"{value:.1f}"


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def arrival_lines(corners, reference, shifted):
    rows = []
    offsets = []
    for name, corner in corners.items():
        means = {}
        for label, kind, clock in [(f"{reference} registers", "register", reference),
                                   (f"{shifted} registers", "register", shifted),
                                   ("SRAM clock pins", "sram", None)]:
            arrivals = [sink[3] for sink in corner["sinks"] if sink[0] == kind and (clock is None or sink[1] == clock)]
            if not arrivals:
                raise OffsetError(f"{name}: no {label}")
            means[kind, clock] = statistics.mean(arrivals)
            rows.append([label, name, str(len(arrivals)), figure(min(arrivals)), figure(max(arrivals)),
                         figure(statistics.mean(arrivals))])
        sram_clocks = {sink[1] for sink in corner["sinks"] if sink[0] == "sram"}
        offsets.append([name, figure(means["register", shifted] - means["register", reference]),
                        figure(means["sram", None] - means["register", reference]), " ".join(sorted(sram_clocks))])
    lines = ["Clock arrivals in the functional mode (ps, mean of early and late rising arrival)", ""]
    lines += text_table(["Clock pins", "Corner", "Pins", "Smallest", "Largest", "Mean"], rows)
    lines += ["", "Offsets of the means (ps)", ""]
    lines += text_table(["Corner", f"{shifted} - {reference}", f"SRAM - {reference}", "SRAM clock"], offsets)
    return lines


def crossing_lines(corners, margins, ratio):
    ss, ff = corners["SS"], corners["FF"]
    rows = []
    holds = {}
    setups = {}
    for launch, capture, margin in margins:
        hold_ff = paths(ff, "crossing", "hold", launch, capture)
        if not hold_ff:
            raise OffsetError(f"no crossing endpoint from {launch} to {capture}")
        ports = sum(1 for path in hold_ff if "port" in (path["start_side"], path["end_side"]))
        holds[launch, capture] = sorted(path["slack"] for path in hold_ff)
        setups[launch, capture] = worst(paths(ss, "crossing", "setup", launch, capture))
        below = sum(1 for slack in holds[launch, capture] if slack < margin)
        rows.append([f"{launch} -> {capture}", str(len(hold_ff)), str(ports),
                     figure(setups[launch, capture]), figure(worst(paths(ss, "crossing", "hold", launch, capture))),
                     figure(worst(paths(ff, "crossing", "setup", launch, capture))),
                     figure(holds[launch, capture][0]), f"{margin:g}", str(below)])
    lines = ["Paths between the clocks (worst slack in ps, one path for each endpoint)", ""]
    lines += text_table(["Direction", "Endpoints", "Ports", "Setup SS", "Hold SS", "Setup FF", "Hold FF",
                         "Margin", "Below"], rows)

    (forward_launch, forward_capture, forward_margin), (back_launch, back_capture, back_margin) = margins
    shifted = forward_capture
    lines += ["", f"Shift d of the {shifted} tree (ps, positive is later). Capture on {shifted}: hold - d, setup + d.",
              f"Launch on {shifted}: hold + d, setup - d. Counts are endpoints below the margin at FF, setup is at SS",
              f"for the same d. A tree change of d at FF is about {ratio:.2f} d at SS ({shifted} mean SS / FF).", ""]
    rows = []
    for d in shifts(-60, 60, 5):
        forward = sum(1 for slack in holds[forward_launch, forward_capture] if slack - d < forward_margin)
        back = sum(1 for slack in holds[back_launch, back_capture] if slack + d < back_margin)
        rows.append([f"{d:+d}", str(forward), str(back), str(forward + back),
                     figure(setups[forward_launch, forward_capture] + d),
                     figure(setups[back_launch, back_capture] - d)])
    lines += text_table(["d", f"{forward_launch}->{forward_capture} <{forward_margin:g}",
                         f"{back_launch}->{back_capture} <{back_margin:g}", "Sum",
                         f"Setup {forward_launch}->{forward_capture}", f"Setup {back_launch}->{back_capture}"], rows)
    return lines


def sram_lines(corners, margin):
    ss, ff = corners["SS"], corners["FF"]
    write_hold = sorted(path["slack"] for path in paths(ff, "write", "hold"))
    read_hold = worst(paths(ff, "read", "hold"))
    read_setup = worst(paths(ss, "read", "setup"))
    write_setup = worst(paths(ss, "write", "setup"))
    if not write_hold or read_setup is None or write_setup is None or read_hold is None:
        raise OffsetError("no SRAM read or write path")

    groups = {}
    for path in paths(ff, "write", "hold"):
        pin = path["end"].rsplit("/", 1)[-1].split("[")[0]
        groups.setdefault(pin, []).append(path["slack"])
    rows = [[pin, str(len(slacks)), figure(min(slacks)), str(sum(1 for slack in slacks if slack < margin))]
            for pin, slacks in sorted(groups.items())]
    lines = [f"SRAM inputs at FF (hold in ps, margin {margin:g} ps)", ""]
    lines += text_table(["Pin", "Endpoints", "Worst hold", "Below"], rows)

    # Each SRAM against the mean of the registers on its own clock
    rows = []
    for kind, clock, pin, arrival in sorted(ss["sinks"]):
        if kind != "sram":
            continue
        instance = pin.rsplit("/", 1)[0]
        row = [instance]
        for corner in (ss, ff):
            registers = [sink[3] for sink in corner["sinks"] if sink[0] == "register" and sink[1] == clock]
            own = [sink[3] for sink in corner["sinks"] if sink[2] == pin]
            row += [figure(own[0]), figure(own[0] - statistics.mean(registers))]
        row.append(figure(worst([path for path in paths(ff, "write", "hold") if path["end"].startswith(instance + "/")])))
        row.append(figure(worst([path for path in paths(ss, "read", "setup") if path["start"].startswith(instance + "/")])))
        rows.append(row)
    lines += ["", "SRAM clock pins (arrival and offset from the mean of their clock's registers, slack in ps)", ""]
    lines += text_table(["SRAM", "SS", "Offset SS", "FF", "Offset FF", "Write hold FF", "Read setup SS"], rows)
    lines += ["", f"Read paths: {len({path['end'] for path in paths(ss, 'read', 'setup')})} endpoints, setup SS {figure(read_setup)}, "
              f"hold FF {figure(read_hold)}. Write paths: {len(write_hold)} endpoints, setup SS {figure(write_setup)}, "
              f"hold FF {figure(write_hold[0])}."]

    lines += ["", "Shift s of the SRAM clock pins (ps, positive is later). Writes: hold - s, setup + s.",
              "Reads: hold + s, setup - s.", ""]
    rows = []
    for s in shifts(-60, 20, 5):
        below = sum(1 for slack in write_hold if slack - s < margin)
        rows.append([f"{s:+d}", str(below), figure(write_hold[0] - s), figure(read_hold + s),
                     figure(read_setup - s), figure(write_setup + s)])
    lines += text_table(["s", f"Writes <{margin:g}", "Write hold FF", "Read hold FF", "Read setup SS",
                         "Write setup SS"], rows)
    return lines


# ----------------------------------------------------------------------------
# Check against the plan
# ----------------------------------------------------------------------------

def read_window(text):
    words = text.split()
    if not words:
        raise OffsetError("no offset window is set (CLOCK_OFFSET_WINDOW: ss LOW HIGH ff LOW HIGH, ps)")
    if len(words) != 6 or sorted(words[0::3]) != ["ff", "ss"]:
        raise OffsetError(f"offset window '{text}' is not 'ss LOW HIGH ff LOW HIGH'")
    window = {}
    for index in range(0, 6, 3):
        try:
            low, high = float(words[index + 1]), float(words[index + 2])
        except ValueError:
            raise OffsetError(f"offset window '{text}' is not 'ss LOW HIGH ff LOW HIGH'")
        if low > high:
            raise OffsetError(f"offset window at {words[index]} runs from {low:g} down to {high:g}")
        window[words[index].upper()] = (low, high)
    return window


def mean_arrival(corner, kind, clock=None):
    arrivals = [sink[3] for sink in corner["sinks"] if sink[0] == kind and (clock is None or sink[1] == clock)]
    if not arrivals:
        raise OffsetError(f"no {kind} clock pin" + (f" of {clock}" if clock else ""))
    return statistics.mean(arrivals)


def check_lines(corners, reference, shifted, margins, sram_margin, window, sram_slew=None, sram_window=None):
    misses = []

    rows = []
    for name, corner in corners.items():
        offset = mean_arrival(corner, "register", shifted) - mean_arrival(corner, "register", reference)
        low, high = window[name]
        inside = low <= offset <= high
        rows.append([name, f"{offset:+.2f}", f"{low:g} to {high:g}", "yes" if inside else "no"])
        if not inside:
            misses.append(f"{shifted} - {reference} is {offset:+.2f} ps at {name}, outside {low:g} to {high:g} ps")
    lines = ["Offset of the mean register clock arrival (ps)", ""]
    lines += text_table(["Corner", f"{shifted} - {reference}", "Window", "Inside"], rows)

    rows = []
    ss, ff = corners["SS"], corners["FF"]
    pins = sorted(sink[2] for sink in ss["sinks"] if sink[0] == "sram")
    if pins != sorted(sink[2] for sink in ff["sinks"] if sink[0] == "sram"):
        raise OffsetError("the corners list different SRAM clock pins")
    for pin in pins:
        row = [pin.rsplit("/", 1)[0]]
        for name, corner in corners.items():
            sink = next(sink for sink in corner["sinks"] if sink[2] == pin)
            if pin not in corner["slews"]:
                raise OffsetError(f"no slew of {pin} at {name}")
            row += [figure(sink[3]), f"{sink[3] - mean_arrival(corner, 'register', sink[1]):+.1f}",
                    figure(corner["slews"][pin])]
        rows.append(row)
    lines += ["", "SRAM clock pins (arrival, offset from the mean of their clock's registers and slew, ps)", ""]
    lines += text_table(["SRAM", "Arrival SS", "Offset SS", "Slew SS", "Arrival FF", "Offset FF", "Slew FF"], rows)
    if sram_slew is not None:
        slow = [(pin, ss["slews"][pin]) for pin in pins if ss["slews"][pin] > sram_slew]
        lines += ["", f"SRAM clock slew at SS: at most {sram_slew:g} ps, {len(slow)} of {len(pins)} above"]
        for pin, slew in slow:
            misses.append(f"SRAM clock slew of {pin} is {slew:.1f} ps at SS, above {sram_slew:g} ps")
    if sram_window is not None:
        arrivals = {pin: next(sink[3] for sink in ss["sinks"] if sink[2] == pin) for pin in pins}
        spread = max(arrivals.values()) - min(arrivals.values())
        lines += [f"SRAM clock arrivals at SS: within {spread:.1f} ps, at most {sram_window:g} ps"]
        if spread > sram_window:
            late = max(arrivals, key=arrivals.get)
            misses.append(f"SRAM clock arrivals spread over {spread:.1f} ps at SS, above {sram_window:g} ps, "
                          f"latest at {late}")

    rows = []
    for launch, capture, margin in margins:
        holds = paths(ff, "crossing", "hold", launch, capture)
        if not holds:
            raise OffsetError(f"no crossing endpoint from {launch} to {capture}")
        least = min(holds, key=lambda path: path["slack"])
        below = [path for path in holds if path["slack"] < margin]
        rows.append([f"{launch} -> {capture}", str(len(holds)), f"{least['slack']:.1f}", f"{margin:g}",
                     str(len(below)), least["end"]])
        if below:
            misses.append(f"{len(below)} of {len(holds)} endpoints from {launch} to {capture} below {margin:g} ps "
                          f"of hold at FF, least {least['slack']:.1f} ps at {least['end']}")
    writes = paths(ff, "write", "hold")
    if not writes:
        raise OffsetError("no hold path into the SRAM inputs")
    least = min(writes, key=lambda path: path["slack"])
    below = [path for path in writes if path["slack"] < sram_margin]
    rows.append(["SRAM inputs", str(len(writes)), f"{least['slack']:.1f}", f"{sram_margin:g}", str(len(below)),
                 least["end"]])
    if below:
        misses.append(f"{len(below)} of {len(writes)} SRAM inputs below {sram_margin:g} ps of hold at FF, "
                      f"least {least['slack']:.1f} ps at {least['end']}")
    lines += ["", "Hold at FF (ps, one path for each endpoint)", ""]
    lines += text_table(["Paths", "Endpoints", "Least", "Margin", "Below", "Least at"], rows)
    return lines, misses


def hold_rows(corner):
    rows = []
    for path in paths(corner, "crossing", "hold") + paths(corner, "write", "hold"):
        rows.append((path["kind"], path["launch"], path["capture"], path["slack"], path["end"], path["start"]))
    return sorted(rows, key=lambda row: (row[0], row[1], row[3]))


def main():
    parser = argparse.ArgumentParser(description="Clock offsets and shift tables, or a check of the offsets and hold")
    parser.add_argument("--ss", required=True, help="raw table of the slow corner")
    parser.add_argument("--ff", required=True, help="raw table of the fast corner")
    parser.add_argument("--clocks", nargs=2, required=True, metavar=("REFERENCE", "SHIFTED"))
    parser.add_argument("--margins", required=True, help="launch, capture and hold margin, twice")
    parser.add_argument("--sram-margin", type=float, required=True)
    parser.add_argument("--sram-slew", type=float, help="largest SRAM clock slew at SS (ps), with --window")
    parser.add_argument("--sram-window", type=float,
                        help="largest spread of the SRAM clock arrivals at SS (ps), with --window")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--holds", help="sorted hold slacks at FF")
    parser.add_argument("--window", help="offset window 'ss LOW HIGH ff LOW HIGH' (ps): check the offsets and "
                                         "hold in place of the tables")
    args = parser.parse_args()
    checking = args.window is not None
    if not checking and args.holds is None:
        parser.error("--holds is needed without --window")

    try:
        window = read_window(args.window) if checking else None
        corners = {"SS": read_corner(args.ss), "FF": read_corner(args.ff)}
        reference, shifted = args.clocks
        words = args.margins.split()
        if not words or len(words) % 3:
            raise OffsetError(f"margins '{args.margins}' are not launch, capture and margin, twice")
        margins = [(words[index], words[index + 1], float(words[index + 2])) for index in range(0, len(words), 3)]
        if sorted((launch, capture) for launch, capture, _ in margins) != sorted([(reference, shifted), (shifted, reference)]):
            raise OffsetError(f"margins must give {reference} -> {shifted} and {shifted} -> {reference}")
        margins.sort(key=lambda margin: margin[0] != reference)

        lines = [args.title, ""]
        if checking:
            found, misses = check_lines(corners, reference, shifted, margins, args.sram_margin, window,
                                         args.sram_slew, args.sram_window)
            lines += found + [""] + [f"check-clocks: {miss}" for miss in misses]
            lines.append(f"check-clocks: FAIL, {len(misses)} of the clock targets missed" if misses else
                         "check-clocks: pass, offsets inside their windows and hold above the margins")
        else:
            shifted_means = [mean_arrival(corners[name], "register", shifted) for name in ("SS", "FF")]
            lines += arrival_lines(corners, reference, shifted) + [""]
            lines += crossing_lines(corners, margins, shifted_means[0] / shifted_means[1]) + [""]
            lines += sram_lines(corners, args.sram_margin)
    except (OffsetError, ValueError, statistics.StatisticsError) as error:
        sys.exit(f"{'check-clocks' if checking else 'clock-offset'}: {error}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if checking:
        sys.exit(1 if misses else 0)

    with open(args.holds, "w") as out:
        out.write("kind\tlaunch\tcapture\thold_ff_ps\tendpoint\tstartpoint\n")
        for row in hold_rows(corners["FF"]):
            out.write(f"{row[0]}\t{row[1]}\t{row[2]}\t{row[3]:.3f}\t{row[4]}\t{row[5]}\n")


if __name__ == "__main__":
    main()
