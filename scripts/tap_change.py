#!/usr/bin/env python3
# ============================================================================
# tap_change.py: decoded bits after a change of the main tap
# ============================================================================

import argparse
import multiprocessing
import random
import sys

# Samples and reference levels with binary weights on the symbols of bits
# b[n] to b[n-4], each symbol -1 or +1
WEIGHTS = (16, 8, 4, 2, 1)
TAPS = range(9)
MARK = 0x2F4B


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True,
                        help="folder of the reference model and case generator")
    parser.add_argument("--reads", type=int, default=1000,
                        help="reads after each ordered pair of main taps, for each start")
    parser.add_argument("--pairs", type=int, default=40, help="pairs in each read")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


class Channel:
    """Noiseless samples of the recorded bits, continuous across reads."""

    def __init__(self):
        self.bits = [0] * len(WEIGHTS)

    def sample(self, bit):
        self.bits = [bit] + self.bits[:-1]
        return sum(w * (2 * b - 1) for w, b in zip(WEIGHTS, self.bits))


def levels():
    return [sum(w * (2 * (pattern >> delay & 1) - 1) for delay, w in enumerate(WEIGHTS))
            for pattern in range(32)]


def chain(first, second, junctions):
    """Main taps of a chain whose junctions alternate first to second and
    back; with equal taps every junction is the same."""
    taps = [first]
    while len(taps) < junctions + 1:
        taps.append(second if taps[-1] == first else first)
    return taps


def run_chain(job):
    model, first, second, reads, pairs, preamble, seed = job
    sys.path.insert(0, model)
    import gen_cases as cases
    import rcd_model

    # Bits that reach the descrambler, with the tag of their pair
    decoded = []
    if not hasattr(rcd_model.Core, "own_descramble"):
        rcd_model.Core.own_descramble = rcd_model.Core.descramble
    descramble = rcd_model.Core.own_descramble

    def recording(core, bits, tag):
        decoded.append((list(bits), tag))
        return descramble(core, bits, tag)

    rcd_model.Core.descramble = recording

    rng = random.Random(seed)
    taps = chain(first, second, 2 * reads if first != second else reads)
    gap = 80
    length = cases.RESET_CYCLES + 400 + len(taps) * (pairs + gap) + 400
    plan = cases.Plan(length)
    at = cases.RESET_CYCLES + 2
    for index, level in enumerate(levels()):
        plan.write(cases.ref_address(index), level & 0xFF, at=at)
    if taps[0] != 0:
        plan.write(cases.coef_address(0), 0x00, at=at)
    plan.write(cases.coef_address(taps[0]), 0x40, at=at)
    plan.write(cases.SYNC, taps[0] << 16 | MARK, strb=0x7, at=at)

    channel = Channel()
    cycle = at + 360
    recorded = []
    windows = []
    for index, tap in enumerate(taps):
        if index:
            previous = taps[index - 1]
            if tap != previous:
                plan.write(cases.coef_address(previous), 0x00, at=cycle + 2)
                plan.write(cases.coef_address(tap), 0x40, at=cycle + 2)
            plan.write(cases.SYNC, max(previous, tap) << 16 | MARK, strb=0x7,
                       at=cycle + 2)
            plan.write(cases.CTRL, 0x1, at=cycle + 2)
            cycle += gap
        bits = [rng.getrandbits(1) for _ in range(2 * pairs)]
        if preamble and index:
            bits[:16] = [cases.PREAMBLE[bit % 4] for bit in range(16)]
        recorded.append(bits)
        windows.append((cycle, cycle + pairs - 1))
        for pair in range(pairs):
            plan.pair(cycle, channel.sample(bits[2 * pair]),
                      channel.sample(bits[2 * pair + 1]))
            cycle += 1
    result = cases.simulate(plan)

    # No write while a read streams, and one restart pulse in each gap
    for edge, *_ in result.writes:
        if any(begin <= edge <= end + 1 for begin, end in windows):
            raise ValueError("write performed at %d while a read streams" % edge)
    pulses = [c for c, pulse in enumerate(result.restarts) if pulse]
    for index in range(1, len(taps)):
        inside = [c for c in pulses
                  if windows[index - 1][1] < c < windows[index][0]]
        if len(inside) != 1:
            raise ValueError("restart pulses %s before read %d" % (inside, index))

    # Split the decoded stream at the tags
    streams = []
    for bits, tag in decoded:
        if tag:
            streams.append([])
        if streams:
            streams[-1].extend(bits)
    if len(streams) != len(taps):
        raise ValueError("%d tags for %d reads" % (len(streams), len(taps)))

    rows = []
    for index in range(1, len(taps)):
        previous, tap = taps[index - 1], taps[index]
        skip = max(previous, tap)
        out = streams[index][:2 * pairs]
        own = recorded[index]
        lost = [j - tap for j in range(tap, skip) if out[j] != own[j - tap]]
        wrong = [j - skip for j in range(skip, 2 * pairs) if out[j] != own[j - tap]]
        rows.append((previous, tap, lost, wrong))
    return rows


def main():
    args = parse_args()
    jobs = []
    seed = args.seed
    for preamble in (False, True):
        for first in TAPS:
            for second in TAPS:
                if second < first:
                    continue
                for part in range(4):
                    seed += 1
                    jobs.append((args.model, first, second, args.reads // 4,
                                 args.pairs, preamble, seed))
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(run_chain, jobs, chunksize=1)

    table = {}
    for job, rows in zip(jobs, results):
        preamble = job[5]
        for previous, tap, lost, wrong in rows:
            entry = table.setdefault((previous, tap, preamble),
                                     {"reads": 0, "lost": 0, "lost_bits": 0,
                                      "wrong": 0, "last": -1})
            entry["reads"] += 1
            entry["lost"] += bool(lost)
            entry["lost_bits"] += len(lost)
            entry["wrong"] += bool(wrong)
            if wrong:
                entry["last"] = max(entry["last"], max(wrong))

    lines = ["# decoded bits of a read after a change of the main tap",
             "# reference model: %s, %d pairs a read, seed %d" % (args.model, args.pairs, args.seed),
             "# start: random bits, or a 2T preamble from the read's bit 0",
             "# lost: reads with a wrong bit between the new tap and skip (bits wrong in all)",
             "# wrong: reads with a wrong bit from skip on; last: largest offset from skip",
             "%-8s %-4s %-4s %-4s %-9s %6s %14s %7s %5s"
             % ("start", "prev", "new", "skip", "move", "reads", "lost", "wrong", "last")]
    worst = -1
    for preamble in (False, True):
        for previous in TAPS:
            for tap in TAPS:
                entry = table[(previous, tap, preamble)]
                worst = max(worst, entry["last"])
                lines.append("%-8s %-4d %-4d %-4d %-9s %6d %6d (%5d) %7d %5s"
                             % ("preamble" if preamble else "random", previous, tap,
                                max(previous, tap), "%+d" % (tap - previous),
                                entry["reads"], entry["lost"], entry["lost_bits"],
                                entry["wrong"], entry["last"] if entry["last"] >= 0 else "-"))
    reads = sum(entry["reads"] for entry in table.values())
    lines.append("reads %d; the last wrong bit from skip on is at offset %s, "
                 "so a mark can start at bit skip + %d"
                 % (reads, worst if worst >= 0 else "-", worst + 1))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])


if __name__ == "__main__":
    main()
