# ============================================================================
# rcd_1g_c.mk: settings of revision C of the 1.0 GHz grade
# ============================================================================
#
# Read after flow.mk when GRADE=1g_c. Revision C lays out the sources of
# revision B in a smaller outline, and changes only the settings below
# (Specification, section 17).

include flow/rcd_1g_b.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 115 rows of die (107 of core) at five times as wide as tall
CORE_UTILIZATION = 65
DIE_HEIGHT       = 31.05

# The grade's pins, moved down into the shorter edges (make revc-pin-outline)
PIN_PLACEMENT    = flow/rcd_1g_c_pins.txt
PIN_SHIFT_STEP   = 0.192

# The core is too low for rows both above and below the SRAM cluster and its
# halos. On the core's lower edge the cluster leaves nine rows above it, so
# that the detector is not cut in three.
MACRO_CLUSTER    = low

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# axi_clk 22 ps after clk at FF: routing added 7 ps to the 28 ps of revision
# B's setting in the baseline, which left SS outside its window
CLOCK_OFFSET      = axi_clk clk ff 22

# The four SRAM gates on one feed net
SRAM_CLOCK_COMMON = 1

# ----------------------------------------------------------------------------
# Checks and records
# ----------------------------------------------------------------------------

# Placement adds scan, register copies, spares and repair to the 65% of the
# start, so the placed utilization is bound at 80%
PLACE_UTILIZATION_MAX = 80
SRAM_CLOCK_WINDOW     = 6

FLOORPLAN_LIMITS  = signoff/rcd_1g_c.limits.toml
FLOORPLAN_OUTLINE = 155.25x31.05
POWER_LIMITS      = signoff/rcd_1g_c.limits.toml
SIGNOFF_OUT       = build/signoff/rcd_1g_c
LAYOUT_PICTURE    = doc/rcd_1g_c_layout.png
