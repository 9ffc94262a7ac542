# ============================================================================
# rcd_1g.mk: settings of the 1.0 GHz grade
# ============================================================================
#
# Read after flow.mk when GRADE=1g. The grade runs the same stage scripts as
# the 850 MHz grade; only the settings below differ. Its sources are those of
# release 1.1 (the patched copy that eco-src makes), its folder build/rcd_1g.

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Layout stages read the SLVT flavour too. Synthesis maps to RVT and LVT as
# in the 850 MHz grade; SLVT cells come only from the Vt stage rules below.
ASAP7_VT = R L SL
$(SYNTH_NETLIST): ASAP7_VT = R L

# Repair and the tree builder never pick an SLVT cell of their own accord
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_SL

FILL_FLAVORS = R L SL

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The signal pins of the 850 MHz layout, so that the grade's abstract equals
# that of release 1.1 (make pin-placement writes the file from that layout)
PIN_PLACEMENT = flow/rcd_pins.txt

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Spare groups as in the 850 MHz grade, each with one scan flop in place of
# an inverter and a NOR2, about 1.2% of the placed cell area
SPARE_LOGIC = INVx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 \
  OAI21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 BUFx4_ASAP7_75t_R 1
SPARE_FLOPS = SDFHx1_ASAP7_75t_R 1

# The descrambler and AXI groups, where the release 1.1 change added its
# 13 flops, each get a second flop and a second AO22 for its hold
# multiplexer
SPARE_EXTRA = descrambler SDFHx1_ASAP7_75t_R 1 descrambler AO22x1_ASAP7_75t_R 1 \
  axi SDFHx1_ASAP7_75t_R 1 axi AO22x1_ASAP7_75t_R 1

# ----------------------------------------------------------------------------
# Threshold voltage
# ----------------------------------------------------------------------------

# After each setup repair, a path below 15 ps moves its slowest cells from
# RVT to LVT, and only once it has no RVT cell left from LVT to SLVT. SLVT
# stops at 20% of the cells, below the specification's 25%, so that a later
# change still has room.
VT_STEPS    = R:L L:SL
VT_TARGET   = 15
VT_GAIN     = 0.2
VT_SLVT_CAP = 20
VT_ROUNDS   = 6

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------

# The SRAM clock pins arrive about 35 ps after the registers' mean, so the
# repair after routing pads every endpoint below 8 ps of hold
ECO_HOLD_MARGIN = 8

# Paths between the clocks keep the release 1.1 axi_clk window of -29.5 to
# +41.6 ps, so that the grade drops into an SoC built for 1.1
ECO_CROSSING_HOLD = clk axi_clk 42 axi_clk clk 30

# ----------------------------------------------------------------------------
# Checks and records
# ----------------------------------------------------------------------------

FLOORPLAN_LIMITS = signoff/rcd_1g.limits.toml

# The grade keeps the outline of the 850 MHz grade, so the floorplan check
# holds it to that outline and not to the starting utilization of 54%
FLOORPLAN_OUTLINE = 168.75x33.75
SIGNOFF_OUT      = build/signoff/rcd_1g
LAYOUT_PICTURE   = doc/rcd_1g_layout.png
