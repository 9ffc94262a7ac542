# rcd_1g_c: read-channel detector, revision C of the 1.0 GHz speed grade,
# limits from the specification: those of revision B after its power
# recovery, in a smaller outline of the same shape and pin sides

kind = "block"
kit  = "asap7"

# planned size is about 48,000 cells: this is a ceiling at twice that
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Power is judged at the slow corner on the functional mode, as for the
# 850 MHz grade. An SRAM is taken at 1.2 mW at 850 MHz; its power follows
# its access rate, so the 1.0 GHz grade takes 1.2 x 1000 / 850 = 1.41 mW,
# rounded up.
[power]
corner = "SS"
mode   = "func"
macro_mw.fakeram_32x46 = 1.42

# ---------------------------------------------------------------------------
# clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ---------------------------------------------------------------------------
# port budgets, functional mode: the neighbours' delays are those of the
# 850 MHz grade, in picoseconds, since the blocks around are not changed
# ---------------------------------------------------------------------------

[[timing.port]]
name      = "adc_*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "phase_*"
modes     = ["func"]
output_ns = [0.0, 0.47]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.47]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "nrz_*"
modes     = ["func"]
output_ns = [0.0, 0.59]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 1.18]
output_ns = [0.0, 1.18]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "axi_rst_n"
modes     = ["func"]
input_ns  = [0.0, 1.18]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# ---------------------------------------------------------------------------
# port budgets, scan shift mode
# ---------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------------------
# goals: figures printed by the testbench's workload run
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_bits_per_clock"
min    = 2.0

[[goal]]
figure = "bench_bit_latency_cycles"
max    = 144

[[goal]]
figure = "bench_bit_latency_spread_cycles"
max    = 0

[[goal]]
figure = "bench_phase_latency_cycles"
max    = 12

# ---------------------------------------------------------------------------
# outline: revision C recovers area. Revision B's cells and SRAMs take
# 2,881 um2 at the start of placement; at about 65% start utilization in a
# core one row pair inside a die five times as wide as tall, the die comes
# to about 155.3 x 31.1 um, 15% below the grade's 5,695.4 um2
# ---------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 4850.0

# ---------------------------------------------------------------------------
# power: revision C is held to revision B's 24.0 mW at SS on the workload
# ---------------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 24.0
