# ============================================================================
# rcd_1_3.map: spare cells and nets of the release 1.3 correction
# ============================================================================
#
# 'register CELL NAME' names the RTL register that a spare flop implements,
# and 'endpoint CELL' a register whose next state changes.
# One connection a line: 'spare CELL PIN NET' for a pin of a spare cell,
# 'cut CELL PIN NET' for the pin of a grade cell that leaves its net. NET is
# 'new:NAME' for a net that the correction makes, 'pin:CELL/PIN' for the net
# on that pin in the release 1.2 database, or 'high' and 'low' for the tie
# nets of the spare's own group. Every net is looked up before the first
# edit. Spare inputs that are not listed stay on their tie nets.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Routing layers of the changed nets, and hold margins at FF in ps: within
# one clock, from clk to axi_clk and from axi_clk to clk
setting layers            M2 M7
setting hold_margin       8
setting hold_clk_axi      42
setting hold_axi_clk      30

# The changed nets and nothing else are routed again
setting rerouted_max      22

# Registers whose next state the correction changes, for the timing tables
endpoint spare_descrambler_1_sdfhx1_0
endpoint u_axi.r_data[2]
endpoint u_axi.r_data[0]

# ----------------------------------------------------------------------------
# sync_found register, in the descrambler's second group (clk)
# ----------------------------------------------------------------------------

# Register on the clock leaf of the other sticky flags; its QN output is the
# flag inverted and stays the next link of its scan chain
register spare_descrambler_1_sdfhx1_0 u_csr.sync_found
spare  spare_descrambler_1_sdfhx1_0   D    new:sync_found_next

# Match completed: searching now and not searching at the next edge
spare  spare_descrambler_1_aoi21x1_0  A1   {pin:u_descr.searching$_SDFF_PP1_/QN}
spare  spare_descrambler_1_aoi21x1_0  B    {pin:u_descr.searching$_SDFF_PP1_/D}
spare  spare_descrambler_1_aoi21x1_0  Y    new:sync_found_match

# Flag held out of core reset
spare  spare_descrambler_1_nor2x1_0   A    pin:spare_descrambler_1_sdfhx1_0/QN
spare  spare_descrambler_1_nor2x1_0   B    pin:rebuffer574/Y
spare  spare_descrambler_1_nor2x1_0   Y    new:sync_found_held

# Next state: a match with bits_valid out of reset, or the held flag
# without clear_status
spare  spare_descrambler_1_ao22x1_0   A1   new:sync_found_match
spare  spare_descrambler_1_ao22x1_0   A2   {pin:u_descr.nrz_valid_q$_SDFF_PP0_/D}
spare  spare_descrambler_1_ao22x1_0   B1   new:sync_found_held
spare  spare_descrambler_1_ao22x1_0   B2   {pin:u_csr.clear_pulse$_SDFF_PP0_/QN}
spare  spare_descrambler_1_ao22x1_0   Y    new:sync_found_next

# ----------------------------------------------------------------------------
# STATUS[2] read (axi_clk)
# ----------------------------------------------------------------------------

# STATUS selected out of AXI reset, beside the status read logic
spare  spare_axi_3_nor2x1_0           A    pin:_29508_/A
spare  spare_axi_3_nor2x1_0           B    {pin:u_axi.axi_rst_q$_DFF_P_/QN}
spare  spare_axi_3_nor2x1_0           Y    new:status_read_enable

# OR into bit 2 of the read data, ahead of its three hold buffers: the
# spare takes over the net into them, and the old multiplexer output moves
# to a new net
cut    _29731_                        Y    new:status2_base
spare  spare_descrambler_1_ao22x1_1   A1   new:status2_base
spare  spare_descrambler_1_ao22x1_1   A2   high
spare  spare_descrambler_1_ao22x1_1   B1   new:sync_found_held
spare  spare_descrambler_1_ao22x1_1   B2   new:status_read_enable
spare  spare_descrambler_1_ao22x1_1   Y    pin:hold2688/A

# ----------------------------------------------------------------------------
# ID revision 3 (axi_clk)
# ----------------------------------------------------------------------------

# OR of ID selected out of AXI reset into bit 0 of the read data, ahead of
# its two hold buffers
cut    _29651_                        Y    new:id0_base
spare  spare_axi_4_ao22x1_0           A1   new:id0_base
spare  spare_axi_4_ao22x1_0           A2   high
spare  spare_axi_4_ao22x1_0           B1   pin:_29855_/Y
spare  spare_axi_4_ao22x1_0           B2   high
spare  spare_axi_4_ao22x1_0           Y    pin:hold2714/A
