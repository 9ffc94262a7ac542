#!/usr/bin/env python3
# ============================================================================
# gen_cases.py: testbench stimulus and expected outputs
# ============================================================================

import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rcd_model import EQ_TAPS, Rcd, register_defaults  # noqa: E402

DEPTH = 8192
RESET_CYCLES = 9
CHECK_FROM = 4
LATENCY = 140

# Sector format: a 2T preamble of 1100 runs, then the sync mark
PREAMBLE = (1, 1, 0, 0)
PREAMBLE_BITS = 64
SYNC_MARK = 0x2F4B

# E2PR4 target (1 - D)(1 + D)^3 at 5 LSB per unit; its levels span -30 to 30
TARGET = (1, 2, 0, -2, -1)
SCALE = 5

ID = 0x000
CTRL = 0x004
SLICER = 0x008
GAINS = 0x00C
SEED = 0x010
SYNC = 0x014
STATUS = 0x020
FREQ = 0x024
PAIRS = 0x028


def coef_address(index):
    return 0x040 + 4 * index


def ref_address(index):
    return 0x080 + 4 * index


def target_levels():
    levels = []
    for pattern in range(32):
        total = 0
        for delay, weight in enumerate(TARGET):
            symbol = 2 * (pattern >> delay & 1) - 1
            total += weight * symbol
        levels.append(SCALE * total)
    return levels


def prbs_bits(seed, count):
    state = seed
    out = []
    for _ in range(count):
        feedback = (state >> 14 ^ state >> 13) & 1
        out.append(feedback)
        state = ((state << 1) | feedback) & 0x7FFF
    return out


# ----------------------------------------------------------------------------
# Recording side
# ----------------------------------------------------------------------------

class Channel:
    """Bits through the target with noise, quantized to 6 bits."""

    def __init__(self, rng, noise):
        self.rng = rng
        self.noise = noise
        self.symbols = [-1] * len(TARGET)

    def sample(self, bit):
        self.symbols = [2 * bit - 1] + self.symbols[:-1]
        level = SCALE * sum(w * s for w, s in zip(TARGET, self.symbols))
        if self.noise:
            level += self.rng.gauss(0.0, self.noise)
        return max(-32, min(31, int(round(level))))


def mark_bits(mark):
    return [mark >> (15 - index) & 1 for index in range(16)]


def mark_end(bits, mark):
    """Index of the bit that first completes the mark, or None."""
    window = 0
    for index, bit in enumerate(bits):
        window = ((window << 1) | bit) & 0xFFFF
        if index >= 15 and window == mark:
            return index
    return None


class Sector:
    """Preamble, sync mark and random data scrambled from seed. The pair
    method returns the samples and the bits expected at the NRZ port: the
    recorded preamble and mark, and the data before scrambling."""

    def __init__(self, rng, channel, seed, preamble=PREAMBLE_BITS,
                 mark=SYNC_MARK):
        self.rng = rng
        self.channel = channel
        self.header = [PREAMBLE[index % 4] for index in range(preamble)]
        self.header += mark_bits(mark)
        if mark_end(self.header, mark) != len(self.header) - 1:
            raise ValueError("sync mark %04x found inside the preamble" % mark)
        self.key = prbs_bits(seed, 2 * DEPTH)
        self.data_bits = 0
        self.recorded = 0

    def bit(self, data=None):
        if self.header:
            bit = self.header.pop(0)
            return bit, bit
        if data is None:
            data = self.rng.getrandbits(1)
        recorded = data ^ self.key[self.data_bits]
        self.data_bits += 1
        return recorded, data

    def pair(self, data=(None, None)):
        recorded0, out0 = self.bit(data[0])
        recorded1, out1 = self.bit(data[1])
        self.recorded = recorded0 | recorded1 << 1
        x0 = self.channel.sample(recorded0)
        x1 = self.channel.sample(recorded1)
        return x0, x1, out0 | out1 << 1


# ----------------------------------------------------------------------------
# AXI master
# ----------------------------------------------------------------------------

class Op:
    def __init__(self, kind, addr, data=0, strb=0xF, at=0, aw_delay=0,
                 w_delay=0, label=None):
        self.kind = kind
        self.addr = addr
        self.data = data
        self.strb = strb
        self.at = at
        self.aw_delay = aw_delay
        self.w_delay = w_delay
        self.label = label


class Master:
    """Holds each valid until its handshake; one write and one read at a
    time. Ops wait for their start cycle and for the previous op."""

    def __init__(self, ops, bready_low=(), rready_low=()):
        self.writes = [op for op in ops if op.kind == "w"]
        self.reads = [op for op in ops if op.kind == "r"]
        self.bready_low = set(bready_low)
        self.rready_low = set(rready_low)
        self.write = None
        self.read = None

    def drive(self, cycle, axi_rst_n):
        if not axi_rst_n:
            self.write = None
            self.read = None
        if self.write is None and self.writes and self.writes[0].at <= cycle \
                and axi_rst_n:
            self.write = self.writes.pop(0)
            self.write.start = cycle
            self.write.aw_done = False
            self.write.w_done = False
        if self.read is None and self.reads and self.reads[0].at <= cycle \
                and axi_rst_n:
            self.read = self.reads.pop(0)
            self.read.start = cycle
        inp = {"axi_rst_n": axi_rst_n, "awaddr": 0, "awvalid": 0, "wdata": 0,
               "wstrb": 0, "wvalid": 0, "araddr": 0, "arvalid": 0,
               "bready": int(cycle not in self.bready_low),
               "rready": int(cycle not in self.rready_low)}
        op = self.write
        if op is not None:
            if not op.aw_done and cycle >= op.start + 2 * op.aw_delay:
                inp["awvalid"] = 1
                inp["awaddr"] = op.addr
            if not op.w_done and cycle >= op.start + 2 * op.w_delay:
                inp["wvalid"] = 1
                inp["wdata"] = op.data
                inp["wstrb"] = op.strb
        if self.read is not None:
            inp["arvalid"] = 1
            inp["araddr"] = self.read.addr
        return inp

    def complete(self, inp, out):
        op = self.write
        if op is not None:
            if inp["awvalid"] and out["awready"]:
                op.aw_done = True
            if inp["wvalid"] and out["wready"]:
                op.w_done = True
            if op.aw_done and op.w_done:
                self.write = None
        if self.read is not None and inp["arvalid"] and out["arready"]:
            self.read = None

    def idle(self):
        return self.write is None and self.read is None and not self.writes \
            and not self.reads


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

class Plan:
    def __init__(self, length):
        self.length = length
        self.rst_n = [1] * length
        self.axi_rst_n = [1] * length
        for cycle in range(RESET_CYCLES):
            self.rst_n[cycle] = 0
            self.axi_rst_n[cycle] = 0
        self.valid = [0] * length
        self.x0 = [0] * length
        self.x1 = [0] * length
        self.written = [None] * length
        self.rate = [0] * length
        self.probe = [0] * length
        self.ops = []
        self.bready_low = []
        self.rready_low = []

    def trim(self):
        """Ends the run once the last pair has left and the bus is quiet."""
        last_pair = max((c for c in range(self.length) if self.valid[c]),
                        default=0)
        last_op = max(op.at for op in self.ops)
        length = max(last_pair + LATENCY + 24, last_op + 160)
        if length > DEPTH:
            raise ValueError("run is longer than the bench's memory")
        self.length = length
        for name in ("rst_n", "axi_rst_n", "valid", "x0", "x1", "written",
                     "rate", "probe"):
            setattr(self, name, getattr(self, name)[:length])

    def write(self, addr, data, strb=0xF, at=0, **options):
        self.ops.append(Op("w", addr, data, strb, at, **options))

    def read(self, addr, at=0):
        self.ops.append(Op("r", addr, at=at))

    def pair(self, cycle, x0, x1, written=None):
        self.valid[cycle] = 1
        self.x0[cycle] = x0 & 0x3F
        self.x1[cycle] = x1 & 0x3F
        self.written[cycle] = written

    def stream(self, cycle, sector, count, mark=True):
        """count pairs from cycle on, one per clock; returns the next cycle."""
        for _ in range(count):
            x0, x1, data = sector.pair()
            self.pair(cycle, x0, x1, data if mark else None)
            cycle += 1
        return cycle


class Result:
    def __init__(self):
        self.stimulus = []
        self.expected = []
        self.writes = []
        self.reads = []
        self.nrz = []
        self.series = {STATUS: [], FREQ: [], PAIRS: []}
        self.restarts = []
        self.tags = []
        self.marks = []


def simulate(plan, length=None):
    length = plan.length if length is None else length
    model = Rcd()
    master = Master(plan.ops, plan.bready_low, plan.rready_low)
    result = Result()
    axi_inp = master.drive(0, plan.axi_rst_n[0])
    axi_out = None
    for cycle in range(length):
        out = model.outputs()
        if cycle % 2 == 1:
            if axi_out is not None:
                master.complete(axi_inp, axi_out)
            axi_inp = master.drive(cycle, plan.axi_rst_n[cycle])
            axi_out = out
        elif cycle > 0 and plan.axi_rst_n[cycle] != plan.axi_rst_n[cycle - 1]:
            raise ValueError("axi_rst_n changes inside an axi_clk cycle at %d"
                             % cycle)
        inp = dict(axi_inp)
        inp.update({"rst_n": plan.rst_n[cycle], "adc_valid": plan.valid[cycle],
                    "adc_data0": plan.x0[cycle], "adc_data1": plan.x1[cycle]})
        result.stimulus.append(inp)
        result.expected.append(out)
        result.nrz.append((out["nrz_valid"], out["nrz_data"]))
        core = model.core
        result.series[STATUS].append(core.eq_saturated
                                     | core.freq_saturated << 1)
        result.series[FREQ].append(core.freq)
        result.series[PAIRS].append(core.pairs)
        result.restarts.append(core.restart_pulse)
        result.marks.append(core.copy_sync)
        model.step(inp)
        result.tags.append(int(plan.valid[cycle] and core.x_step[1]))
    if not master.idle():
        raise ValueError("AXI operations left over at the end of the run")
    result.writes = model.axi.performed_writes
    result.reads = model.axi.performed_reads
    result.model = model
    return result


def check_written(plan, result, lag=LATENCY):
    """The model must decode every marked pair to the written data."""
    bad = []
    for cycle, data in enumerate(plan.written):
        if data is None:
            continue
        if cycle + lag >= plan.length:
            raise ValueError("marked pair at %d leaves after the run" % cycle)
        valid, value = result.nrz[cycle + lag]
        if not valid or value != data:
            bad.append(cycle)
    if bad:
        raise ValueError("model decodes %d marked pairs wrongly, first at %d"
                         % (len(bad), bad[0]))


def check_probe(plan, result):
    """A phase probe pair must move the phase code seven clocks later."""
    for cycle in range(plan.length):
        if plan.probe[cycle]:
            codes = [result.expected[cycle + k]["phase_code"] for k in range(13)]
            if codes[6] == codes[7] or len(set(codes[:7])) != 1 \
                    or len(set(codes[7:])) != 1:
                raise ValueError("probe pair at %d does not move the phase "
                                 "code alone" % cycle)


def check_same_edge(name, result):
    if name != "axi_regs":
        return
    writes = {(edge, addr & 0xFFC) for edge, addr, *_ in result.writes}
    for edge, addr, *_ in result.reads:
        if (edge, addr & 0xFFC) in writes:
            return
    raise ValueError("no read and write of one register at the same edge")


def check_stable_reads(result):
    """Core-register reads must not land within a few clocks of a change,
    because the specification gives no cycle for the status events."""
    for edge, addr, resp, value in result.reads:
        word = addr & 0xFFC
        if word not in result.series:
            continue
        series = result.series[word]
        window = series[max(0, edge - 6):edge + 3]
        if len(set(window)) != 1:
            raise ValueError("read of 0x%03x at edge %d is near a change"
                             % (word, edge))


def write_files(name, plan, result, folder):
    header = "// Generated by model/gen_cases.py (python3 model/gen_cases.py)\n"
    stim_lines = [header]
    exp_lines = [header]
    for cycle in range(plan.length):
        inp = result.stimulus[cycle]
        out = result.expected[cycle]
        written = plan.written[cycle]
        flags = 8 | plan.rate[cycle] << 2 | plan.probe[cycle] << 1
        word = flags << 92
        word |= (inp["rst_n"] << 3 | inp["adc_valid"] << 2
                 | (written is not None) << 1) << 88
        word |= (written or 0) << 84
        word |= (inp["adc_data1"] << 6 | inp["adc_data0"]) << 72
        word |= (inp["axi_rst_n"] << 3 | inp["awvalid"] << 2
                 | inp["wvalid"] << 1 | inp["bready"]) << 68
        word |= (inp["arvalid"] << 3 | inp["rready"] << 2) << 64
        word |= inp["wstrb"] << 60
        word |= inp["awaddr"] << 48
        word |= inp["araddr"] << 36
        word |= inp["wdata"]
        stim_lines.append("%024x\n" % word)

        check = int(cycle >= CHECK_FROM)
        flags = 8 | check << 2 | check << 1
        word = flags << 60
        word |= (out["nrz_valid"] << 2 | out["nrz_data"]) << 56
        word |= out["phase_code"] << 48
        word |= (out["awready"] << 3 | out["wready"] << 2
                 | out["arready"] << 1) << 44
        word |= (out["bvalid"] << 3 | out["bresp"]) << 40
        word |= (out["rvalid"] << 3 | out["rresp"]) << 36
        word |= out["rdata"]
        exp_lines.append("%016x\n" % word)
    with open(os.path.join(folder, name + ".stim"), "w") as handle:
        handle.writelines(stim_lines)
    with open(os.path.join(folder, name + ".exp"), "w") as handle:
        handle.writelines(exp_lines)


# ----------------------------------------------------------------------------
# Runs of several parts
# ----------------------------------------------------------------------------

def join(plans):
    """Places the parts one after the other. Each part keeps its own opening
    reset of both domains, so it starts from the state it was written for."""
    offsets = part_offsets(plans)
    length = offsets[-1] + plans[-1].length
    if length > DEPTH:
        raise ValueError("run is longer than the bench's memory")

    joined = Plan(length)
    for offset, plan in zip(offsets, plans):
        end = offset + plan.length
        for name in ("rst_n", "axi_rst_n", "valid", "x0", "x1", "written",
                     "rate", "probe"):
            getattr(joined, name)[offset:end] = getattr(plan, name)
        for op in plan.ops:
            moved = copy.copy(op)
            moved.at += offset
            joined.ops.append(moved)
        joined.bready_low += [cycle + offset for cycle in plan.bready_low]
        joined.rready_low += [cycle + offset for cycle in plan.rready_low]

        # The reset of a later part must start with an axi_clk cycle
        if offset > 0:
            joined.rst_n[offset - 1] = 0
            joined.axi_rst_n[offset - 1] = 0
    return joined


def part_offsets(plans):
    """Even offsets keep the axi_clk phase of each part, and one idle cycle
    before each later part holds the early start of its reset."""
    offsets = [0]
    for plan in plans[:-1]:
        end = offsets[-1] + plan.length
        offsets.append(end + 2 - end % 2)
    return offsets


def checked_outputs(out):
    """The outputs that the testbench compares in a cycle."""
    fields = ["nrz_valid", "nrz_data", "phase_code", "awready", "wready",
              "arready", "bvalid", "rvalid"]
    if out["bvalid"]:
        fields.append("bresp")
    if out["rvalid"]:
        fields += ["rresp", "rdata"]
    return [(field, out[field]) for field in fields]


def check_parts(parts, result):
    """Every part must see the same inputs and give the same checked outputs
    as it does alone, or the joined run would check less than its parts."""
    if len(parts) == 1:
        return
    plans = [plan for _, plan in parts]
    for (name, plan), offset in zip(parts, part_offsets(plans)):
        alone = simulate(plan)
        for cycle in range(plan.length):
            joined = offset + cycle
            same = result.stimulus[joined] == alone.stimulus[cycle]
            if cycle >= CHECK_FROM:
                same &= checked_outputs(result.expected[joined]) \
                    == checked_outputs(alone.expected[cycle])
            if not same:
                raise ValueError("part %s differs from its own run at cycle %d"
                                 % (name, cycle))


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def setup_levels(plan, at=RESET_CYCLES + 2):
    for index, level in enumerate(target_levels()):
        plan.write(ref_address(index), level & 0xFF, at=at)


def last_write_edge(plan):
    result = simulate(plan, max(op.at for op in plan.ops) + 400)
    return max(edge for edge, *_ in result.writes)


def run_workload(rng):
    plan = Plan(DEPTH)
    plan.write(GAINS, 0x040E)
    plan.write(CTRL, 0x2)
    plan.write(SYNC, SYNC_MARK)
    setup_levels(plan)
    start = last_write_edge(plan) + 4
    channel = Channel(rng, 1.0)
    sector = Sector(rng, channel, 0x7FFF)

    # Isolated pair 1,1 after zeros moves the phase by kp
    probe = start
    probe_channel = Channel(rng, 1.0)
    plan.pair(probe, probe_channel.sample(1), probe_channel.sample(1))
    plan.probe[probe] = 1

    first = probe + 30
    end = plan.stream(first, sector, 5600)
    for cycle in range(first + LATENCY, end + LATENCY):
        plan.rate[cycle] = 1
    plan.read(PAIRS, at=end + LATENCY + 20)
    plan.read(STATUS, at=end + LATENCY + 20)
    plan.read(FREQ, at=end + LATENCY + 20)
    return plan, LATENCY


def run_gaps(rng):
    plan = Plan(DEPTH)
    plan.write(SYNC, SYNC_MARK)
    setup_levels(plan)
    start = last_write_edge(plan) + 4
    sector = Sector(rng, Channel(rng, 1.0), 0x7FFF)
    # Clock counter is zero in the first cycle after the core reset ends
    zero = RESET_CYCLES + 1
    cycle = plan.stream(start, sector, 90)

    # Gap of one clock whose missing word is the last of a bank
    boundary = zero + 32 * ((cycle + 6 - zero) // 32 + 2)
    cycle = plan.stream(cycle, sector, boundary - 1 - 6 - cycle)
    cycle = plan.stream(cycle + 1, sector, 50)

    # Gap of two clocks across a bank boundary
    boundary = zero + 32 * ((cycle + 6 - zero) // 32 + 2)
    cycle = plan.stream(cycle, sector, boundary - 1 - 6 - cycle)
    cycle = plan.stream(cycle + 2, sector, 77)

    # Gap of forty clocks starting mid-bank
    cycle = plan.stream(cycle + 40, sector, 200)
    cycle = plan.stream(cycle + 3, sector, 130)
    plan.read(PAIRS, at=cycle + 20)
    return plan, LATENCY


def run_midbank_end(rng):
    plan = Plan(DEPTH)
    plan.write(SYNC, SYNC_MARK)
    setup_levels(plan)
    start = last_write_edge(plan) + 4
    sector = Sector(rng, Channel(rng, 0.0), 0x7FFF)
    zero = RESET_CYCLES + 1

    def bank_position(cycle):
        return (cycle + 6 - zero) % 32

    # Ends mid-bank, at the last word of a bank, and at the first word
    cycle = start
    for stop_at in (13, 31, 0):
        count = 100
        while bank_position(cycle + count - 1) != stop_at:
            count += 1
        cycle = plan.stream(cycle, sector, count)
        cycle += 200
    plan.read(PAIRS, at=cycle)
    return plan, LATENCY


def run_core_reset(rng):
    plan = Plan(DEPTH)
    plan.write(GAINS, 0x0F04)
    plan.write(CTRL, 0x2)
    plan.write(SYNC, SYNC_MARK)
    setup_levels(plan)
    start = last_write_edge(plan) + 4
    sector = Sector(rng, Channel(rng, 1.0), 0x7FFF)
    cycle = plan.stream(start, sector, 300)

    # Pause for stable status reads, then stream on into the reset
    plan.read(STATUS, at=cycle + 10)
    plan.read(FREQ, at=cycle + 10)
    plan.read(PAIRS, at=cycle + 10)
    cycle = plan.stream(cycle + 40, sector, 200, mark=False)

    low = cycle
    high = low + 20
    for index in range(low, high):
        plan.rst_n[index] = 0
    junk = Sector(rng, Channel(rng, 8.0), 0x1234)
    cycle = plan.stream(cycle, junk, high + 1 - cycle, mark=False)

    # Writes and status reads while the core is in reset
    plan.write(SLICER, 0x14, at=low - 1)
    plan.write(GAINS, 0x0309, at=low - 1)
    plan.write(SEED, 0x2B1D, at=low - 1)
    plan.read(STATUS, at=low + 4)
    plan.read(FREQ, at=low + 4)
    plan.read(PAIRS, at=low + 4)

    # First accepted pair is in the second cycle with rst_n high
    sector = Sector(rng, Channel(rng, 1.0), 0x2B1D)
    cycle = plan.stream(high + 1, sector, 400)
    plan.read(PAIRS, at=cycle + 20)
    plan.read(STATUS, at=cycle + 20)
    return plan, LATENCY


def run_axi_reset(rng):
    plan = Plan(DEPTH)
    plan.write(SLICER, 0x22)
    plan.write(GAINS, 0x0507)
    plan.write(SEED, 0x1357)
    plan.write(SYNC, SYNC_MARK)
    plan.write(coef_address(1), 0x06)
    plan.write(coef_address(2), 0xFD)
    plan.write(CTRL, 0x2)
    setup_levels(plan)
    start = last_write_edge(plan) + 4
    sector = Sector(rng, Channel(rng, 1.0), 0x1357)

    # Reset asserted while a write holds its address and waits for data
    low = start + 400 + (start + 1) % 2
    high = low + 6
    plan.write(SLICER, 0x33, at=low - 6, w_delay=8)
    for index in range(low, high):
        plan.axi_rst_n[index] = 0
    plan.stream(start, sector, 1000, mark=False)

    # Accesses presented in the first cycle after axi_rst_n rises
    for addr in (SLICER, ID, CTRL, GAINS, SEED, SYNC, coef_address(0),
                 coef_address(1), coef_address(2), ref_address(0),
                 ref_address(31)):
        plan.read(addr, at=high)
    plan.write(coef_address(3), 0x05, at=high)
    plan.read(coef_address(3), at=high + 60)
    return plan, None


def run_axi_regs(rng):
    plan = Plan(DEPTH)
    at = RESET_CYCLES + 1
    everything = [ID, CTRL, SLICER, GAINS, SEED, SYNC, STATUS, FREQ, PAIRS]
    everything += [coef_address(i) for i in range(14)]
    everything += [ref_address(i) for i in range(32)]

    # Defaults, presented in the first cycle after axi_rst_n rises
    for addr in everything:
        plan.read(addr, at=at)

    # Every writable register
    at = 300
    for addr in (CTRL, SLICER, GAINS, SEED, SYNC):
        plan.write(addr, 0xFFFFFFFF, at=at)
    for index in range(14):
        plan.write(coef_address(index), rng.getrandbits(32), at=at)
    for index in range(32):
        plan.write(ref_address(index), rng.getrandbits(32), at=at)
    for addr in everything:
        plan.read(addr, at=at + 250)

    # Strobes
    at = 700
    plan.write(GAINS, 0x00000000, strb=0x1, at=at)
    plan.write(SEED, 0x00001200, strb=0x2, at=at)
    plan.write(SEED, 0xFFFFFF34, strb=0x1, at=at)
    plan.write(SYNC, 0x0000A500, strb=0x2, at=at)
    plan.write(SLICER, 0x00000000, strb=0x0, at=at)
    plan.write(CTRL, 0x00000000, strb=0xE, at=at)
    plan.write(coef_address(3), 0x00005500, strb=0xE, at=at)
    plan.write(ref_address(7), 0x0000AA00, strb=0x2, at=at)
    for addr in (GAINS, SEED, SYNC, SLICER, CTRL, coef_address(3),
                 ref_address(7)):
        plan.read(addr, at=at + 30)

    # Address before data, data before address, bits [1:0] ignored
    at = 800
    plan.write(SLICER, 0x15, at=at, w_delay=3)
    plan.write(GAINS, 0x0C06, at=at, aw_delay=4)
    plan.write(SLICER | 3, 0x2A, at=at)
    plan.read(SLICER | 1, at=at + 30)
    plan.read(GAINS, at=at + 30)

    # Back-to-back writes and reads with the responses held back
    at = 880
    for value in (0x11, 0x22, 0x33):
        plan.write(SLICER, value, at=at)
    plan.bready_low = range(at, at + 12)
    for addr in (SLICER, GAINS, SEED):
        plan.read(addr, at=at + 30)
    plan.rready_low = range(at + 30, at + 40)

    # Read and write of one register performed at the same edge
    at = 961
    plan.write(coef_address(5), 0x7E, at=at)
    plan.read(coef_address(5), at=at)
    plan.read(coef_address(5), at=at + 20)

    # Unmapped, read-only and beyond EQ_TAPS
    at = 1000
    rejected = [0x018, 0x01C, 0x02C, 0x030, 0x03C, 0x078, 0x07C,
                0x100, 0x400, 0xFFC]
    rejected += [coef_address(index) for index in range(EQ_TAPS, 14)]
    for addr in rejected + [ID, STATUS, FREQ, PAIRS]:
        plan.write(addr, 0xFFFFFFFF, at=at)
    for addr in rejected + [ID, STATUS, FREQ, PAIRS, SLICER]:
        plan.read(addr, at=at + 100)
    return plan, None


def run_config_stream(rng):
    plan = Plan(DEPTH)
    plan.write(CTRL, 0x2)
    plan.write(SYNC, SYNC_MARK)
    setup_levels(plan)
    start = last_write_edge(plan) + 4
    sector = Sector(rng, Channel(rng, 1.5), 0x7FFF)
    cycle = plan.stream(start, sector, 2300, mark=False)

    at = start + 150
    for index in range(EQ_TAPS):
        plan.write(coef_address(index), rng.randrange(-40, 40) & 0xFF, at=at)
    plan.write(coef_address(0), 0x40, at=at)
    plan.write(SLICER, 0x05, at=at + 20)
    plan.write(GAINS, 0x0B0D, at=at + 40)
    for index in rng.sample(range(32), 12):
        plan.write(ref_address(index), rng.randrange(-60, 60) & 0xFF, at=at + 60)

    at = start + 600
    plan.write(CTRL, 0x0, at=at)
    plan.write(GAINS, 0x0100, at=at + 30)
    plan.write(CTRL, 0x2, at=at + 60)
    plan.write(SLICER, 0x7F, at=at + 90)
    for index in range(EQ_TAPS):
        plan.write(coef_address(index), rng.randrange(-128, 128) & 0xFF,
                   at=at + 120)

    at = start + 1200
    for index in range(EQ_TAPS):
        plan.write(coef_address(index), 0x40 if index == 0 else 0, at=at)
    setup_levels(plan, at=at + 10)
    plan.write(SLICER, 0x10, at=at + 30)
    plan.write(GAINS, 0x0306, at=at + 60)
    plan.write(SEED, 0x0F0F, at=at + 80)
    plan.write(SYNC, 0x1A7D, at=at + 90)
    plan.read(PAIRS, at=cycle + 40)
    return plan, None


def run_restart(rng):
    plan = Plan(DEPTH)
    plan.write(SEED, 0x4A5B)
    plan.write(SYNC, SYNC_MARK)
    setup_levels(plan)
    start = last_write_edge(plan) + 4
    first = 0x4A5B
    second = 0x1C3D
    third = 0x6E01

    # Sector one, then a restart with a new seed in the gap before sector
    # two, while the bits of sector one are still in the path memory
    channel = Channel(rng, 0.5)
    sector = Sector(rng, channel, first)
    end_one = plan.stream(start, sector, 420)
    begin_two = end_one + 60
    plan.write(SEED, second, at=end_one + 2)
    plan.write(CTRL, 0x1, at=end_one + 10, label="restart_one")

    # Restart while pairs stream, with a third seed written beforehand
    plan.write(SEED, third, at=begin_two + 300)
    plan.write(CTRL, 0x1, at=begin_two + 560, label="restart_two")

    probe = simulate_axi_only(plan)
    edge_one = probe["restart_one"]
    edge_two = probe["restart_two"]
    if not end_one <= edge_one < begin_two - 1:
        raise ValueError("first restart outside the gap between sectors")

    # The first pair on the port in cycle edge + 1 or later carries the tag
    # and starts sector three within the read
    boundary = edge_two + 1
    sector = Sector(rng, channel, second)
    cycle = plan.stream(begin_two, sector, boundary - begin_two)
    sector = Sector(rng, channel, third)
    cycle = plan.stream(boundary, sector, 600)
    plan.read(PAIRS, at=cycle + 20)
    return plan, LATENCY


def simulate_axi_only(plan):
    result = simulate(plan, max(op.at for op in plan.ops) + 100
                      + 8 * len(plan.ops))
    edges = {}
    for op in plan.ops:
        if op.label is None:
            continue
        for edge, addr, data, strb, resp in result.writes:
            if edge >= op.at and addr == op.addr and data == op.data:
                edges[op.label] = edge
                break
    return edges


def main_tap_reads(rng, tap):
    plan = Plan(DEPTH)
    plan.write(coef_address(tap), 0x40)
    plan.write(coef_address(0), 0x00)
    plan.write(SYNC, SYNC_MARK)
    setup_levels(plan)
    start = last_write_edge(plan) + 4
    trail = (tap + 1) // 2
    channel = Channel(rng, 0.0)

    # The bits of a pair leave trail pairs late, so every read carries trail
    # pairs after its last wanted pair. A restart in the gap starts the
    # second sector, and its tagged step holds a trailing pair of the first.
    cycle = start
    for count, seed in ((600, 0x7FFF), (300, 0x3A21)):
        if cycle != start:
            plan.write(SEED, seed, at=cycle + 2)
            plan.write(CTRL, 0x1, at=cycle + 12, label="restart")
            cycle += 40
            if simulate_axi_only(plan)["restart"] + 1 > cycle:
                raise ValueError("restart after the second read began")
        sector = Sector(rng, channel, seed)
        for index in range(count + trail):
            x0, x1, data = sector.pair()
            plan.pair(cycle, x0, x1, data if index < count else None)
            cycle += 1
    return plan, LATENCY + trail


def run_main_tap8(rng):
    return main_tap_reads(rng, 8)


def run_main_tap6(rng):
    return main_tap_reads(rng, 6)


def run_sync_offset(rng):
    plan = Plan(DEPTH)
    plan.write(SYNC, SYNC_MARK)
    setup_levels(plan)
    start = last_write_edge(plan) + 4
    channel = Channel(rng, 0.5)

    # 200 preamble bits end the mark on the later bit of a pair, 201 on the
    # earlier bit, so that the later bit is the first data bit
    sector = Sector(rng, channel, 0x7FFF, preamble=200)
    end = plan.stream(start, sector, 300)
    plan.write(SEED, 0x5A3C, at=end + 2)
    plan.write(CTRL, 0x1, at=end + 12, label="restart")
    begin = end + 60
    if simulate_axi_only(plan)["restart"] + 1 > begin:
        raise ValueError("restart after the second read began")
    sector = Sector(rng, channel, 0x5A3C, preamble=201)
    cycle = plan.stream(begin, sector, 300)
    plan.read(PAIRS, at=cycle + 20)
    return plan, LATENCY


def run_restart_drain(rng):
    plan = Plan(DEPTH)
    plan.write(SEED, 0x3C3C)
    plan.write(SYNC, SYNC_MARK)
    setup_levels(plan)
    start = last_write_edge(plan) + 4
    channel = Channel(rng, 0.5)

    # Restart pulse about 60 clocks after read A's last pair, while about 80
    # of its pairs are still in the path memory
    sector = Sector(rng, channel, 0x3C3C)
    last = plan.stream(start, sector, 400) - 1
    plan.write(SEED, 0x0421, at=last + 30)
    plan.write(CTRL, 0x1, at=last + 52, label="restart")
    pulse = simulate_axi_only(plan)["restart"]
    if not 55 <= pulse - last <= 65:
        raise ValueError("restart pulse %d clocks after read A" % (pulse - last))
    sector = Sector(rng, channel, 0x0421)
    cycle = plan.stream(last + 100, sector, 300)
    plan.read(PAIRS, at=cycle + 20)
    return plan, LATENCY


def join_plan(rng, history):
    """Reads A, B and C of one sector. B starts after eight idle clocks and
    C after one. The first samples of B and C come from a channel whose
    previous bits are history applied to the end of the read before."""
    plan = Plan(DEPTH)
    plan.write(SYNC, SYNC_MARK)
    setup_levels(plan)
    start = last_write_edge(plan) + 4
    zero = RESET_CYCLES + 1
    channel = Channel(rng, 0.0)
    sector = Sector(rng, channel, 0x7FFF)

    def word(cycle):
        return cycle + 6 - zero

    # A ends in word 31 of bank 0, B starts in word 8 of bank 1
    count = 300
    while word(start + count - 1) % 128 != 31:
        count += 1
    cycle = plan.stream(start, sector, count)
    ends = [cycle - 1]
    for gap, length in ((8, 150), (1, 150)):
        cycle += gap
        channel.symbols = [-s if history >> index & 1 else s
                           for index, s in enumerate(channel.symbols)]
        cycle = plan.stream(cycle, sector, length)
        ends.append(cycle - 1)
    plan.read(PAIRS, at=cycle + 20)
    return plan, ends


JOIN_HISTORY = 0x7


def run_read_join(rng):
    plan, _ = join_plan(rng, JOIN_HISTORY)
    return plan, LATENCY


def run_axi_reset_short(rng):
    plan = Plan(DEPTH)
    plan.write(GAINS, 0x0507)
    plan.write(CTRL, 0x2)
    plan.write(SEED, 0x2222)
    plan.write(SYNC, SYNC_MARK)
    setup_levels(plan)
    start = last_write_edge(plan) + 4
    channel = Channel(rng, 1.0)
    sector = Sector(rng, channel, 0x2222)

    # Every group away from its default while the data stream
    at = start + 200
    plan.write(SLICER, 0x0C, at=at)
    plan.write(coef_address(1), 0x04, at=at)
    plan.write(coef_address(2), 0xFE, at=at)
    plan.write(SEED, 0x0BAD, at=at)
    plan.write(SYNC, 0x1A7D, at=at)

    # axi_rst_n low for one axi_clk cycle, sampled at exactly one edge
    low = start + 500 + (start + 1) % 2
    high = low + 2
    plan.axi_rst_n[low] = 0
    plan.axi_rst_n[low + 1] = 0
    cycle = start
    while cycle < low + 250:
        x0, x1, data = sector.pair()
        plan.pair(cycle, x0, x1, data if cycle + 8 < low else None)
        cycle += 1

    # Accesses presented in the first cycle after the reset ends
    for addr in (ID, CTRL, SLICER, GAINS, SEED, SYNC, coef_address(0),
                 coef_address(1), coef_address(2), ref_address(0),
                 ref_address(31)):
        plan.read(addr, at=high)
    plan.write(coef_address(3), 0x05, at=high)
    plan.read(coef_address(3), at=high + 60)

    # Reprogrammed after the reset, a new sector decodes again
    setup_levels(plan, at=cycle + 2)
    plan.write(SYNC, SYNC_MARK, at=cycle + 2)
    plan.write(SEED, 0x6543, at=cycle + 2)
    plan.write(CTRL, 0x1, at=cycle + 2, label="restart")
    begin = simulate_axi_only(plan)["restart"] + 20
    sector = Sector(rng, channel, 0x6543)
    cycle = plan.stream(begin, sector, 300)
    plan.read(PAIRS, at=cycle + 20)
    return plan, LATENCY


def run_search_write(rng):
    plan = Plan(DEPTH)
    plan.write(SYNC, 0x1A7D)
    plan.write(SEED, 0x1111)
    setup_levels(plan)
    start = last_write_edge(plan) + 4
    channel = Channel(rng, 0.5)

    # SYNC and SEED change while the preamble passes the descrambler
    sector = Sector(rng, channel, 0x5D2E, preamble=400)
    plan.write(SYNC, SYNC_MARK, at=start + 170, label="sync")
    plan.write(SEED, 0x5D2E, at=start + 190, label="seed")
    cycle = plan.stream(start, sector, 500)
    edges = simulate_axi_only(plan)
    if not start + 139 < edges["sync"] < edges["seed"] < start + 200 + 139:
        raise ValueError("SYNC and SEED writes outside the search")

    # A read that ends with the mark on its last bit, and SEED written in
    # the gap before the next read, whose first bit is the first data bit
    plan.write(SEED, 0x7777, at=cycle + 2)
    plan.write(CTRL, 0x1, at=cycle + 10, label="restart")
    begin = cycle + 40
    sector = Sector(rng, channel, 0x0C0C)
    last = plan.stream(begin, sector, (PREAMBLE_BITS + 16) // 2) - 1
    plan.write(SEED, 0x0C0C, at=last + 139 + 6, label="gap_seed")
    begin = last + 40
    edges = simulate_axi_only(plan)
    if not edges["restart"] < last - 40 \
            or not last + 139 <= edges["gap_seed"] < begin + 139:
        raise ValueError("SEED write outside the gap after the mark")
    cycle = plan.stream(begin, sector, 200)
    plan.read(PAIRS, at=cycle + 20)
    return plan, LATENCY


def run_mark_rewrite(rng):
    old = SYNC_MARK
    new = 0xB44B
    plan = Plan(DEPTH)
    plan.write(SEED, 0x2961)
    plan.write(SYNC, old)
    setup_levels(plan)
    start = last_write_edge(plan) + 4
    channel = Channel(rng, 0.5)

    # The two marks share their last eight bits, and SYNC changes once the
    # first eight bits of the old mark have passed the descrambler. The old
    # mark then completes against the new copy and is passed over, and the
    # new mark recorded 32 bits later starts the data.
    preamble = [PREAMBLE[index % 4] for index in range(PREAMBLE_BITS)]
    header = preamble + mark_bits(old) + preamble[:32] + mark_bits(new)
    if (old ^ new) & 0xFF or mark_end(header, old) != PREAMBLE_BITS + 15 \
            or mark_end(header, new) != len(header) - 1:
        raise ValueError("sync marks found away from their planned place")

    # The pair that holds the old mark's bits 6 and 7 is at the descrambler
    # (c+139) in the cycle of the write, the last with the old copy
    plan.write(SYNC, new, at=start + 200, label="sync")
    edge = simulate_axi_only(plan)["sync"]
    half = edge - 139
    first = half - (PREAMBLE_BITS + 6) // 2
    sector = Sector(rng, channel, 0x2961)
    sector.header = header
    cycle = plan.stream(first, sector, (len(header) + 400) // 2)

    result = simulate(plan, edge + 4)
    if first < start or result.marks[edge] != old \
            or result.marks[edge + 1] != new:
        raise ValueError("SYNC copy does not change after the old mark's "
                         "first half")
    plan.read(PAIRS, at=cycle + 20)
    return plan, LATENCY


def run_restart_twice(rng):
    plan = Plan(DEPTH)
    plan.write(SEED, 0x2468)
    plan.write(SYNC, SYNC_MARK)
    setup_levels(plan)
    start = last_write_edge(plan) + 4
    channel = Channel(rng, 0.5)

    # A restart in read A tags a pair in mid-data
    plan.write(CTRL, 0x1, at=start + 300, label="restart_one")
    sector = Sector(rng, channel, 0x2468)
    tagged = simulate_axi_only(plan)["restart_one"] + 1
    plan.stream(start, sector, tagged - start)

    # From the tagged pair on, the bits leave as recorded
    last = tagged + 40
    for cycle in range(tagged, last + 1):
        x0, x1, _ = sector.pair()
        plan.pair(cycle, x0, x1, sector.recorded)

    # Two more restarts in the gap, before the first tag reaches the
    # descrambler; read B's first pair carries one tag
    plan.write(SEED, 0x1357, at=last + 2)
    plan.write(CTRL, 0x1, at=last + 10, label="restart_two")
    plan.write(CTRL, 0x1, at=last + 16, label="restart_three")
    begin = last + 50
    edges = simulate_axi_only(plan)
    if not edges["restart_two"] < edges["restart_three"] < begin - 1 \
            or begin > tagged + 139:
        raise ValueError("restarts outside the gap")
    sector = Sector(rng, channel, 0x1357)
    cycle = plan.stream(begin, sector, 300)
    plan.read(PAIRS, at=cycle + 20)
    return plan, LATENCY


def run_restart_meet(rng):
    plan = Plan(DEPTH)
    plan.write(SEED, 0x3E1F)
    plan.write(SYNC, SYNC_MARK)
    setup_levels(plan)
    start = last_write_edge(plan) + 4
    channel = Channel(rng, 0.5)

    # The read opens with a mark whose first two bits are in the pair that
    # takes the tag left by the core reset. The restart pulse of the same
    # cycle tags the next pair, so that mark is cut short and the search
    # finds the full mark after a preamble.
    mark = mark_bits(SYNC_MARK)
    preamble = [PREAMBLE[index % 4] for index in range(PREAMBLE_BITS)]
    header = mark + preamble + mark
    if mark_end(header, SYNC_MARK) != 15 \
            or mark_end(header[2:], SYNC_MARK) != len(header) - 3:
        raise ValueError("sync mark found away from its planned place")

    # The first pair of the read is on the port in the cycle of the pulse
    plan.write(CTRL, 0x1, at=start + 20, label="restart")
    first = simulate_axi_only(plan)["restart"]
    sector = Sector(rng, channel, 0x3E1F)
    sector.header = header
    cycle = plan.stream(first, sector, (len(header) + 400) // 2)

    result = simulate(plan, first + 1)
    if not result.restarts[first] or not result.tags[first] \
            or sum(plan.valid[:first]):
        raise ValueError("restart pulse and tag of the first pair apart")
    plan.read(PAIRS, at=cycle + 20)
    return plan, LATENCY


def run_saturation(rng):
    plan = Plan(DEPTH)
    for index in range(EQ_TAPS):
        plan.write(coef_address(index), 0x7F)
    plan.write(GAINS, 0x0F0F)
    plan.write(CTRL, 0x2)
    start = last_write_edge(plan) + 4

    def noise_pair():
        return rng.randrange(-32, 32), rng.randrange(-32, 32)

    # Random full-scale pairs set both flags
    cycle = start
    for _ in range(200):
        plan.pair(cycle, *noise_pair())
        cycle += 1
    plan.read(STATUS, at=cycle - 60)

    # A clear while the equalizer saturates on every pair keeps its flag
    hold = cycle
    for _ in range(200):
        plan.pair(cycle, 31, 31)
        cycle += 1
    plan.write(CTRL, 0x4, at=hold + 60)
    plan.read(STATUS, at=hold + 120)
    plan.read(FREQ, at=hold + 120)
    plan.write(CTRL, 0x4, at=cycle + 20)
    plan.read(STATUS, at=cycle + 40)

    # Negative saturation
    cycle += 80
    for _ in range(100):
        plan.pair(cycle, -32, -32)
        cycle += 1
    plan.read(STATUS, at=cycle + 20)
    plan.read(FREQ, at=cycle + 20)
    plan.write(CTRL, 0x4, at=cycle + 40)

    # Random coefficients, then more full-scale pairs
    cycle += 80
    for index in range(EQ_TAPS):
        plan.write(coef_address(index), rng.randrange(-128, 128) & 0xFF,
                   at=cycle)
    plan.write(GAINS, 0x0000, at=cycle)
    cycle += 150
    for _ in range(600):
        plan.pair(cycle, *noise_pair())
        cycle += 1
    plan.read(STATUS, at=cycle + 20)
    plan.read(FREQ, at=cycle + 20)
    plan.read(PAIRS, at=cycle + 20)
    return plan, None


def run_noise(rng):
    plan = Plan(DEPTH)
    plan.write(GAINS, 0x0608)
    plan.write(CTRL, 0x2)
    plan.write(SYNC, SYNC_MARK)
    setup_levels(plan)

    # Every tap carries a coefficient, so that a tap chain that moves during
    # a gap changes the equalized samples and, through the loop, phase_code
    for index in range(EQ_TAPS):
        weight = 0x40 if index == 0 else rng.choice((-6, -3, 2, 5))
        plan.write(coef_address(index), weight & 0xFF, at=RESET_CYCLES + 2)
    start = last_write_edge(plan) + 4
    sector = Sector(rng, Channel(rng, 3.0), 0x7FFF)

    # Heavy noise keeps survivor paths apart, so that the traceback start
    # states decide bits; random gaps up to two banks long
    cycle = start
    while cycle < start + 2400:
        if rng.random() < 0.03:
            cycle += rng.choice((1, 2, 3, 31, 33, 45, 70))
        plan.stream(cycle, sector, 1, mark=False)
        cycle += 1

    # A core reset of a single cycle in mid-stream
    plan.rst_n[start + 1700] = 0
    plan.read(PAIRS, at=cycle + 20)
    plan.read(STATUS, at=cycle + 20)
    return plan, None


def run_level_offset(rng):
    plan = Plan(DEPTH)
    plan.write(GAINS, 0x0508)
    plan.write(CTRL, 0x2)
    plan.write(SYNC, SYNC_MARK)

    # Levels 7 above the noiseless samples put the errors of many branches
    # at exactly -7, the largest that is not clipped
    for index, level in enumerate(target_levels()):
        plan.write(ref_address(index), (level + 7) & 0xFF, at=RESET_CYCLES + 2)
    start = last_write_edge(plan) + 4
    sector = Sector(rng, Channel(rng, 0.0), 0x7FFF)
    cycle = plan.stream(start, sector, 700, mark=False)
    plan.read(STATUS, at=cycle + 20)
    return plan, None


PARTS = {
    "workload": run_workload,
    "gaps": run_gaps,
    "midbank_end": run_midbank_end,
    "core_reset": run_core_reset,
    "axi_reset": run_axi_reset,
    "axi_regs": run_axi_regs,
    "config_stream": run_config_stream,
    "restart": run_restart,
    "main_tap8": run_main_tap8,
    "main_tap6": run_main_tap6,
    "saturation": run_saturation,
    "noise": run_noise,
    "level_offset": run_level_offset,
    "sync_offset": run_sync_offset,
    "restart_drain": run_restart_drain,
    "read_join": run_read_join,
    "axi_reset_short": run_axi_reset_short,
    "search_write": run_search_write,
    "restart_twice": run_restart_twice,
    "restart_meet": run_restart_meet,
    "mark_rewrite": run_mark_rewrite,
}

RUNS = {
    "workload": ("workload",),
    "reads": ("gaps", "midbank_end", "read_join"),
    "core_reset": ("core_reset",),
    "axi_reset": ("axi_reset", "axi_reset_short"),
    "axi_regs": ("axi_regs",),
    "config_stream": ("config_stream",),
    "restart": ("restart", "restart_drain", "restart_twice",
                "restart_meet"),
    "sync_mark": ("sync_offset", "search_write", "mark_rewrite"),
    "main_tap8": ("main_tap8",),
    "main_tap6": ("main_tap6",),
    "saturation": ("saturation",),
    "noise": ("noise", "level_offset"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    args = parser.parse_args()
    for name in args.runs:
        parts = []
        lags = set()
        for part in RUNS[name]:
            rng = random.Random(part)
            plan, lag = PARTS[part](rng)
            plan.trim()
            parts.append((part, plan))
            if lag is not None:
                lags.add(lag)
        if len(lags) > 1:
            raise ValueError("parts of %s differ in data latency" % name)

        plan = join([part_plan for _, part_plan in parts])
        result = simulate(plan)
        check_parts(parts, result)
        check_probe(plan, result)
        check_same_edge(name, result)
        if lags:
            check_written(plan, result, lags.pop())
        check_stable_reads(result)
        write_files(name, plan, result, args.out)
        pairs = sum(plan.valid)
        spread = result.model.core.checks["candidate_spread_max"]
        print("%-14s %5d cycles %5d pairs %3d writes %3d reads  spread %d"
              % (name, plan.length, pairs, len(result.writes),
                 len(result.reads), spread))


if __name__ == "__main__":
    main()
