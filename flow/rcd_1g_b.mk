# ============================================================================
# rcd_1g_b.mk: settings of revision B of the 1.0 GHz grade
# ============================================================================
#
# Read after flow.mk when GRADE=1g_b. Revision B runs the grade's stage
# scripts with the grade's settings, and changes only those below.

include flow/rcd_1g.mk

# ----------------------------------------------------------------------------
# Checks and records
# ----------------------------------------------------------------------------

SIGNOFF_OUT    = build/signoff/rcd_1g_b
LAYOUT_PICTURE = doc/rcd_1g_b_layout.png
