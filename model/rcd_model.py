# ============================================================================
# rcd_model.py: cycle-exact reference model of rcd
# ============================================================================

EQ_TAPS = 14

# The axi_clk edges fall on odd core edges, as the testbench generates them.
AXI_EDGE_PARITY = 1

OKAY = 0
SLVERR = 2


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


# ----------------------------------------------------------------------------
# Register file defaults and map
# ----------------------------------------------------------------------------

def register_defaults(eq_taps=EQ_TAPS):
    coefs = [0] * 14
    coefs[0] = 0x40
    return {
        "loop_enable": 0,
        "threshold": 0x10,
        "kp": 0xA,
        "ki": 0x2,
        "seed": 0x7FFF,
        "sync": 0x0000,
        "coef": coefs,
        "ref": [0] * 32,
    }


def copy_registers(regs):
    return {key: (list(value) if isinstance(value, list) else value)
            for key, value in regs.items()}


class Axi:
    """AXI4-Lite slave and register file, stepped at axi_clk edges."""

    def __init__(self, eq_taps=EQ_TAPS):
        self.eq_taps = eq_taps
        self.rst_q = 0
        self.aw_full = 0
        self.aw_addr = 0
        self.w_full = 0
        self.w_data = 0
        self.w_strb = 0
        self.b_valid = 0
        self.b_resp = 0
        self.ar_full = 0
        self.ar_addr = 0
        self.r_valid = 0
        self.r_resp = 0
        self.r_data = 0
        self.regs = register_defaults(eq_taps)
        self.load = set()
        self.performed_writes = []
        self.performed_reads = []

    # ready and valid outputs are gated by the registered reset
    def outputs(self):
        live = self.rst_q
        return {
            "awready": int(live and not self.aw_full),
            "wready": int(live and not self.w_full),
            "bvalid": int(live and self.b_valid),
            "bresp": self.b_resp,
            "arready": int(live and not self.ar_full),
            "rvalid": int(live and self.r_valid),
            "rresp": self.r_resp,
            "rdata": self.r_data,
        }

    def decode(self, addr):
        word = (addr & 0xFFF) >> 2
        offset = word << 2
        if offset == 0x000:
            return ("id", None, False)
        if offset == 0x004:
            return ("ctrl", None, True)
        if offset == 0x008:
            return ("slicer", None, True)
        if offset == 0x00C:
            return ("gains", None, True)
        if offset == 0x010:
            return ("seed", None, True)
        if offset == 0x014:
            return ("sync", None, True)
        if offset == 0x020:
            return ("status", None, False)
        if offset == 0x024:
            return ("freq", None, False)
        if offset == 0x028:
            return ("pairs", None, False)
        if 0x040 <= offset < 0x040 + 4 * self.eq_taps:
            return ("coef", (offset - 0x040) >> 2, True)
        if 0x080 <= offset < 0x100:
            return ("ref", (offset - 0x080) >> 2, True)
        return None

    def read_value(self, addr, core):
        target = self.decode(addr)
        if target is None:
            return SLVERR, 0
        name, index, _ = target
        regs = self.regs
        if name == "id":
            value = 0x52430002 | (self.eq_taps << 8)
        elif name == "ctrl":
            value = regs["loop_enable"] << 1
        elif name == "slicer":
            value = regs["threshold"]
        elif name == "gains":
            value = regs["kp"] | (regs["ki"] << 8)
        elif name == "seed":
            value = regs["seed"]
        elif name == "sync":
            value = regs["sync"]
        elif name == "status":
            value = core.eq_saturated | (core.freq_saturated << 1)
        elif name == "freq":
            value = core.freq & 0xFFFFFFFF
        elif name == "pairs":
            value = core.pairs
        elif name == "coef":
            value = regs["coef"][index]
        else:
            value = regs["ref"][index]
        return OKAY, value

    def write_value(self, addr, data, strb):
        """Returns the response, the groups written and the pulses raised."""
        target = self.decode(addr)
        if target is None or not target[2]:
            return SLVERR, set(), set()
        name, index, _ = target
        mask = 0
        for lane in range(4):
            if strb >> lane & 1:
                mask |= 0xFF << (8 * lane)
        regs = self.regs
        groups = set()
        pulses = set()

        def merge(old, field_mask):
            keep = field_mask & ~mask
            return (old & keep) | (data & mask & field_mask)

        if name == "ctrl":
            value = merge(regs["loop_enable"] << 1, 0x2)
            regs["loop_enable"] = value >> 1 & 1
            groups.add("tr")
            if mask & 1 and data & 1:
                pulses.add("restart")
            if mask & 4 and data & 4:
                pulses.add("clear_status")
        elif name == "slicer":
            regs["threshold"] = merge(regs["threshold"], 0x7F)
            groups.add("slicer")
        elif name == "gains":
            value = merge(regs["kp"] | regs["ki"] << 8, 0xF0F)
            regs["kp"] = value & 0xF
            regs["ki"] = value >> 8 & 0xF
            groups.add("tr")
        elif name == "seed":
            regs["seed"] = merge(regs["seed"], 0x7FFF)
            groups.add("descr")
        elif name == "sync":
            regs["sync"] = merge(regs["sync"], 0xFFFF)
            groups.add("descr")
        elif name == "coef":
            regs["coef"][index] = merge(regs["coef"][index], 0xFF)
            groups.add("eq")
        else:
            regs["ref"][index] = merge(regs["ref"][index], 0xFF)
            groups.add("bmu")
        return OKAY, groups, pulses

    def edge(self, inp, core, edge_index):
        """One axi_clk edge. inp holds the AXI inputs of the ending cycle.
        Returns the pulses for the core cycle that starts at this edge."""
        pulses = set()
        self.load = set()
        if not self.rst_q:
            self.aw_full = 0
            self.w_full = 0
            self.b_valid = 0
            self.ar_full = 0
            self.r_valid = 0
            self.regs = register_defaults(self.eq_taps)
            self.load = {"eq", "bmu", "slicer", "tr", "descr"}
            self.rst_q = inp["axi_rst_n"]
            return pulses
        self.rst_q = inp["axi_rst_n"]

        # Read channel, ahead of the write so that it sees the old value
        r_waiting = self.r_valid
        ar_ready = not self.ar_full
        if self.r_valid and inp["rready"]:
            self.r_valid = 0
        if self.ar_full and not r_waiting:
            resp, value = self.read_value(self.ar_addr, core)
            self.performed_reads.append((edge_index, self.ar_addr, resp, value))
            self.r_valid = 1
            self.r_resp = resp
            self.r_data = value
            self.ar_full = 0

        # Write channel
        aw_ready = not self.aw_full
        w_ready = not self.w_full
        b_waiting = self.b_valid
        if self.b_valid and inp["bready"]:
            self.b_valid = 0
        if self.aw_full and self.w_full and not b_waiting:
            resp, groups, pulses = self.write_value(
                self.aw_addr, self.w_data, self.w_strb)
            self.performed_writes.append(
                (edge_index, self.aw_addr, self.w_data, self.w_strb, resp))
            self.load = groups
            self.b_valid = 1
            self.b_resp = resp
            self.aw_full = 0
            self.w_full = 0

        # Handshakes
        if inp["awvalid"] and aw_ready:
            self.aw_full = 1
            self.aw_addr = inp["awaddr"] & 0xFFF
        if inp["wvalid"] and w_ready:
            self.w_full = 1
            self.w_data = inp["wdata"] & 0xFFFFFFFF
            self.w_strb = inp["wstrb"] & 0xF
        if inp["arvalid"] and ar_ready:
            self.ar_full = 1
            self.ar_addr = inp["araddr"] & 0xFFF
        return pulses

# ----------------------------------------------------------------------------
# Core datapath
# ----------------------------------------------------------------------------

class Core:
    def __init__(self, eq_taps=EQ_TAPS):
        self.eq_taps = eq_taps
        self.rst_q = 0
        defaults = register_defaults(eq_taps)

        # Configuration copies, never reset by rst_n
        self.copy_coef = list(defaults["coef"])
        self.copy_ref = list(defaults["ref"])
        self.copy_threshold = defaults["threshold"]
        self.copy_kp = defaults["kp"]
        self.copy_ki = defaults["ki"]
        self.copy_loop_enable = defaults["loop_enable"]
        self.copy_seed = defaults["seed"]
        self.copy_sync = defaults["sync"]
        self.restart_pulse = 0
        self.clear_pulse = 0

        self.reset_state()
        self.checks = {"candidate_spread_max": 0}

    def reset_state(self):
        # ADC register
        self.x_valid = 0
        self.x0 = 0
        self.x1 = 0

        # Read start and restart tag of each step, as (start, tag)
        self.accepted_before = 0
        self.x_step = (0, 0)
        self.tap_step = (0, 0)
        self.y_step = (0, 0)
        self.s_step = (0, 0)
        self.cand_step = (0, 0)
        self.dec_step = (0, 0)

        # Equalizer history: (sample, coefficient vector used for it)
        self.history = [(0, [0] * 14) for _ in range(16)]
        self.tap_valid = 0
        self.tap_acc = (0, 0)
        self.y_valid = 0
        self.y = (0, 0)
        self.eq_event = 0

        # Slicer and branch metrics (c+4)
        self.s_valid = 0
        self.s_y = (0, 0)
        self.s_a = (0, 0)
        self.q0 = [0] * 32
        self.q1 = [0] * 32
        self.prev_y = 0
        self.prev_a = 0

        # Error register (c+5) and loop filter
        self.e_valid = 0
        self.e = 0
        self.f_valid = 0
        self.freq = 0
        self.prop = 0
        self.freq_event = 0
        self.phase = 0

        # Detector
        self.cand = [[0] * 4 for _ in range(16)]
        self.cand_loaded = 0
        self.dec_valid = 0
        self.dec = 0
        self.metric = [0] * 16

        # Path memory, indexed by clocks since the core reset ended
        self.words = []
        self.bank_cache = {}
        self.newest_best = 0

        # Restart, mark search, descrambler and port registers
        self.pending = 1
        self.searching = 1
        self.search_count = 0
        self.search_bits = 0
        self.load_seed = 0
        self.scrambler = 0
        self.nrz_valid = 0
        self.nrz_data = 0

        # Status
        self.eq_saturated = 0
        self.freq_saturated = 0
        self.pairs = 0

    def outputs(self):
        if not self.rst_q:
            return {"phase_code": 0, "nrz_valid": 0, "nrz_data": 0}
        return {
            "phase_code": (self.phase >> 17) & 0x7F,
            "nrz_valid": self.nrz_valid,
            "nrz_data": self.nrz_data,
        }

    # ------------------------------------------------------------------
    # Path memory
    # ------------------------------------------------------------------

    def start_state(self, phase):
        """Best state of the newest valid step written before phase began."""
        for index in range(min(32 * phase, len(self.words)) - 1, -1, -1):
            word = self.words[index]
            if word["valid"]:
                return word["best"]
        return 0

    def trace_bank(self, phase, state):
        """Traces the bank of phase from word 31 to 0; returns the state
        held when each word is reached, and the state at the end."""
        held = [0] * 32
        for address in range(31, -1, -1):
            held[address] = state
            index = 32 * phase + address
            if phase < 0 or not 0 <= index < len(self.words):
                continue
            word = self.words[index]
            if not word["valid"]:
                continue
            if word["start"]:
                state = word["saved"]
            else:
                choice = word["decisions"] >> (2 * state) & 3
                state = 4 * choice + (state >> 2)
        return held, state

    def decoded(self, index):
        """Bits of the step in word index and its restart tag."""
        phase = index // 32
        if phase not in self.bank_cache:
            start = self.start_state(phase + 2)
            _, state = self.trace_bank(phase + 1, start)
            held, _ = self.trace_bank(phase, state)
            self.bank_cache[phase] = held
        state = self.bank_cache[phase][index % 32]
        return (state >> 1) & 1, state & 1, self.words[index]["tag"]

    # ------------------------------------------------------------------
    # Mark search and descrambler
    # ------------------------------------------------------------------

    def descramble(self, bits, tag):
        if tag:
            self.searching = 1
            self.search_count = 0
            self.search_bits = 0
        out = []
        for bit in bits:
            if self.searching:
                out.append(bit)
                self.search_bits = ((self.search_bits << 1) | bit) & 0xFFFF
                self.search_count += 1
                if self.search_count >= 16 \
                        and self.search_bits == self.copy_sync:
                    self.searching = 0
                    self.load_seed = 1
                continue

            # The first data bit takes the seed that the copy holds when
            # that bit is at the descrambler, which may be a pair later
            if self.load_seed:
                self.scrambler = self.copy_seed
                self.load_seed = 0
            state = self.scrambler
            feedback = (state >> 14 ^ state >> 13) & 1
            out.append(bit ^ feedback)
            self.scrambler = ((state << 1) | feedback) & 0x7FFF
        return out

    # ------------------------------------------------------------------
    # One core edge
    # ------------------------------------------------------------------

    def edge(self, inp, regs, load):
        in_reset = not self.rst_q
        self.rst_q = inp["rst_n"]
        restart = self.restart_pulse
        clear = self.clear_pulse

        if in_reset:
            self.reset_state()
        else:
            self.advance(inp, restart, clear)

        # Configuration copies load from the registers of this cycle
        if "eq" in load:
            self.copy_coef = list(regs["coef"])
        if "bmu" in load:
            self.copy_ref = list(regs["ref"])
        if "slicer" in load:
            self.copy_threshold = regs["threshold"]
        if "tr" in load:
            self.copy_kp = regs["kp"]
            self.copy_ki = regs["ki"]
            self.copy_loop_enable = regs["loop_enable"]
        if "descr" in load:
            self.copy_seed = regs["seed"]
            self.copy_sync = regs["sync"]

    def advance(self, inp, restart, clear):
        # Current-cycle values used by the next state
        x_valid, x0, x1 = self.x_valid, self.x0, self.x1
        tap_valid, tap_acc = self.tap_valid, self.tap_acc
        y_valid, y = self.y_valid, self.y
        eq_event = self.eq_event
        s_valid, s_y, s_a = self.s_valid, self.s_y, self.s_a
        q0, q1 = self.q0, self.q1
        e_valid, e = self.e_valid, self.e
        f_valid, prop = self.f_valid, self.prop
        freq_event = self.freq_event
        cand_loaded = self.cand_loaded
        dec_valid, dec = self.dec_valid, self.dec
        s_step, cand_step, dec_step = self.s_step, self.cand_step, self.dec_step

        # ADC input register, read start and restart tag
        accepted = int(inp["adc_valid"])
        self.x_valid = accepted
        if accepted:
            self.x0 = signed(inp["adc_data0"], 6)
            self.x1 = signed(inp["adc_data1"], 6)
        start = int(accepted and not self.accepted_before)
        tag = int(accepted and self.pending)
        self.pending = int(restart or (self.pending and not accepted))
        self.accepted_before = accepted

        # Step flags follow the valid flags
        self.dec_step = cand_step if cand_loaded else (0, 0)
        self.cand_step = s_step
        self.s_step = self.y_step
        self.y_step = self.tap_step
        self.tap_step = self.x_step
        self.x_step = (start, tag)

        # Tap chain, coefficients of the copy while in the ADC register
        self.tap_valid = x_valid
        if x_valid:
            coefs = list(self.copy_coef)
            history = self.history
            history.insert(0, (x0, coefs))
            history.insert(0, (x1, coefs))
            del history[16:]
            acc = []
            for newest in (1, 0):
                total = 0
                for tap in range(self.eq_taps):
                    sample, used = history[newest + tap]
                    total += signed(used[tap], 8) * sample
                acc.append(total)
            self.tap_acc = (acc[0], acc[1])

        # Round and saturate
        self.y_valid = tap_valid
        self.eq_event = 0
        if tap_valid:
            out = []
            saturated = 0
            for total in tap_acc:
                value = (total + 32) // 64
                if value > 127 or value < -128:
                    saturated = 1
                out.append(clamp(value, -128, 127))
            self.y = (out[0], out[1])
            self.eq_event = saturated

        # Slicer and branch metrics
        self.s_valid = y_valid
        if y_valid:
            threshold = self.copy_threshold

            def decide(value):
                if value > threshold:
                    return 1
                if value < -threshold:
                    return -1
                return 0

            self.s_y = y
            self.s_a = (decide(y[0]), decide(y[1]))
            refs = [signed(level, 8) for level in self.copy_ref]
            self.q0 = [min((y[0] - level) ** 2, 63) for level in refs]
            self.q1 = [min((y[1] - level) ** 2, 63) for level in refs]

        # Mueller-Muller error
        self.e_valid = s_valid
        if s_valid:
            (y0, y1), (a0, a1) = s_y, s_a
            self.e = (y0 * self.prev_a - self.prev_y * a0
                      + y1 * a0 - y0 * a1)
            self.prev_y = y1
            self.prev_a = a1

        # Loop filter, the phase register adding the new F
        self.f_valid = e_valid
        self.freq_event = 0
        if f_valid:
            self.phase = (self.phase + self.freq + prop) % (1 << 24)
        if e_valid:
            u = e if self.copy_loop_enable else 0
            value = self.freq + u * (1 << self.copy_ki)
            limited = clamp(value, -(1 << 23), (1 << 23) - 1)
            self.freq_event = int(limited != value)
            self.freq = limited
            self.prop = u * (1 << self.copy_kp)

        # Compare-select-add: decisions of the loaded candidates
        metric_held = self.metric
        metric_now = [min(row) for row in self.cand]
        self.dec_valid = cand_loaded
        if cand_loaded:
            word = 0
            for state in range(16):
                choice = self.cand[state].index(metric_now[state])
                word |= choice << (2 * state)
            self.dec = word
            self.metric = metric_now
            self.check_modulo(self.cand)
        self.cand_loaded = s_valid
        if s_valid:
            # A read's first step starts from equal path metrics
            base = [0] * 16 if s_step[0] else metric_now
            fresh = []
            for state in range(16):
                row = []
                for p in range(4):
                    previous = 4 * p + (state >> 2)
                    row.append(base[previous]
                               + q0[8 * p + (state >> 1)]
                               + q1[16 * (p & 1) + state])
                fresh.append(row)
            self.cand = fresh

        # Path memory write of this cycle's word, with its step's best state
        best = 0
        if dec_valid:
            best = metric_held.index(min(metric_held))
        read_start = int(dec_valid and dec_step[0])
        self.words.append({
            "valid": dec_valid,
            "decisions": dec,
            "best": best,
            "start": read_start,
            "saved": self.newest_best if read_start else 0,
            "tag": int(dec_valid and dec_step[1]),
        })
        if dec_valid:
            self.newest_best = best

        # Mark search and descrambler on the decoded pair of this cycle
        index = len(self.words) - 1 - 133
        valid = 0
        data = 0
        if index >= 0 and self.words[index]["valid"]:
            early, late, tagged = self.decoded(index)
            bits = self.descramble((early, late), tagged)
            valid = 1
            data = bits[0] | bits[1] << 1
        self.nrz_valid = valid
        self.nrz_data = data

        # Status
        self.eq_saturated = int((self.eq_saturated and not clear) or eq_event)
        self.freq_saturated = int((self.freq_saturated and not clear)
                                  or freq_event)
        if x_valid:
            self.pairs = (self.pairs + 1) & 0xFFFFFFFF

    def check_modulo(self, cand):
        values = [value for row in cand for value in row]
        spread = max(values) - min(values)
        self.checks["candidate_spread_max"] = max(
            self.checks["candidate_spread_max"], spread)
        if spread >= 512:
            raise AssertionError("candidate spread %d breaks the modulo compare"
                                 % spread)


# ----------------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------------

class Rcd:
    """Cycle model: outputs() gives cycle t, step(inputs of t) moves to t+1."""

    def __init__(self, eq_taps=EQ_TAPS):
        self.core = Core(eq_taps)
        self.axi = Axi(eq_taps)
        self.cycle = 0

    def outputs(self):
        out = self.core.outputs()
        out.update(self.axi.outputs())
        return out

    def step(self, inp):
        edge = self.cycle + 1
        view = CoreView(self.core)
        regs = copy_registers(self.axi.regs)
        load = set(self.axi.load)
        self.core.edge(inp, regs, load)
        self.core.restart_pulse = 0
        self.core.clear_pulse = 0
        if edge % 2 == AXI_EDGE_PARITY:
            pulses = self.axi.edge(inp, view, edge)
            self.core.restart_pulse = int("restart" in pulses)
            self.core.clear_pulse = int("clear_status" in pulses)
        self.cycle = edge


class CoreView:
    """Core-clock registers as they stood in the cycle before an edge."""

    def __init__(self, core):
        live = core.rst_q
        self.eq_saturated = core.eq_saturated if live else 0
        self.freq_saturated = core.freq_saturated if live else 0
        self.freq = core.freq if live else 0
        self.pairs = core.pairs if live else 0
