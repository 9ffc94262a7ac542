# ============================================================================
# rcd_1g_b.mk: settings of revision B of the 1.0 GHz grade
# ============================================================================
#
# Read after flow.mk when GRADE=1g_b. Revision B runs the grade's stage
# scripts with the grade's settings, and changes only those below
# (Specification, section 15).

include flow/rcd_1g.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The timing loop beside the phase code pins: its registers and the logic
# that feeds only them or the pins, at 60% density
UNIT_REGIONS = timing_loop u_tr.* phase_code 0.6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Spares fixed where legalized, and spare flops dont_touch except while the
# tree is built
SPARE_KEEP = 1

# Register copies at 15 sinks. The setup repair after placement may remap a
# gate onto a copy's output, which gave one copy 17 sinks at 16.
CLONE_FANOUT = 15

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# axi_clk 28 ps after clk at FF (about 57 ps at SS), so that the 548 paths
# from axi_clk keep their 30 ps of hold with room, and only the 32 read data
# registers are padded to 42 ps. Only axi_clk is buffered.
CLOCK_OFFSET = axi_clk clk ff 28

# A root buffer adds about 15 ps at FF. The smaller buffers load the stage
# before them less and give the steps between.
CLOCK_OFFSET_CELLS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R

# The tree stage pads hold to 10 ps instead of 20. At 20 ps it padded every
# scan link, and those buffers toggle with the functional data.
HOLD_MARGIN = 10

# Each SRAM is clocked through a gate of its own, which goes on the input of
# its leaf's feed buffer in place of the SRAM clock pin. The gate is sized
# to drive the 25 fF pin.
SRAM_CLOCK_LEVEL = 2
SRAM_CLOCK_GATE  = ICGx5_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------

# With the SRAM clock early only endpoints that miss hold are padded. The
# paths between the clocks keep the grade's margins, and the SRAM inputs
# keep 8 ps for their model's hold estimates.
ECO_HOLD_MARGIN      = -0.01
ECO_SRAM_HOLD_MARGIN = 8

# ----------------------------------------------------------------------------
# Checks and records
# ----------------------------------------------------------------------------

# Targets of the plan, for the own checks
CLOCK_OFFSET_WINDOW     = ss 47 67 ff 18 38
SRAM_HOLD_MARGIN        = 8
SRAM_CLOCK_SLEW_MAX     = 80
SRAM_CLOCK_EDGES_MAX    = 1.51e9
LOOP_DISTANCE_MAX       = 16
SPARE_POOL              = 366 39
HOLD_BUFFERS_ROUTED_MAX = 180
HOLD_BUFFERS_TOTAL_MAX  = 1528

# The four-state reset run reads the cases of the release 1.4 copy, which
# expect its revision
XCHECK_CASES   = +cases=build/rcd_15/src/tests/cases

POWER_LIMITS   = signoff/rcd_1g_b.limits.toml
SIGNOFF_OUT    = build/signoff/rcd_1g_b
LAYOUT_PICTURE = doc/rcd_1g_b_layout.png
PICTURE_MARKS      = u_cg_bank
PICTURE_MARK_LABEL = SRAM clock gates
