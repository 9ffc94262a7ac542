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

# ----------------------------------------------------------------------------
# Checks and records
# ----------------------------------------------------------------------------

FLOORPLAN_LIMITS  = signoff/rcd_1g_c.limits.toml
FLOORPLAN_OUTLINE = 155.25x31.05
POWER_LIMITS      = signoff/rcd_1g_c.limits.toml
SIGNOFF_OUT       = build/signoff/rcd_1g_c
LAYOUT_PICTURE    = doc/rcd_1g_c_layout.png
