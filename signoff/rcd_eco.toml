# ============================================================================
# rcd_eco.toml: sign-off configuration of the release 1.1 change
# ============================================================================

include  = "signoff/rcd.limits.toml"
design   = "build/rcd_eco/design.json"
patience = 3

related_clocks = [["clk", "axi_clk"]]

# A snapshot of a layout can be judged with -D layout=FOLDER
[vars]
src    = "build/rcd_eco/src"
synth  = "build/rcd_eco/synth"
layout = "build/rcd_eco/final"

[files]
synth = "$synth/rcd.v"
def   = "$layout/rcd.def"
gds   = "$layout/rcd.gds"

# ----------------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$src/constraints/rcd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$src/constraints/rcd_shift.sdc"]

# ----------------------------------------------------------------------------
# power and drop
# ----------------------------------------------------------------------------

# Taken at SS, as for release 1.0
[power]
corner = "SS"

# ----------------------------------------------------------------------------
# path memory SRAM
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_32x46"
model = ["$src/tb/models/fakeram_32x46.sv"]

# ----------------------------------------------------------------------------
# scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, and the change's flops join those chains"

# ----------------------------------------------------------------------------
# structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte address bits 1:0 are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[31]", "s_axi_wdata[30]", "s_axi_wdata[29]", "s_axi_wdata[28]",
          "s_axi_wdata[27]", "s_axi_wdata[26]", "s_axi_wdata[25]", "s_axi_wdata[24]",
          "s_axi_wdata[23]", "s_axi_wdata[22]", "s_axi_wdata[21]", "s_axi_wdata[20]",
          "s_axi_wstrb[3]"]
reason = "no writable field lies above bit 19 (SYNC.skip is the highest), so the upper data bits and byte strobe 3 reach no register"

# ----------------------------------------------------------------------------
# frozen 1.0 layout
# ----------------------------------------------------------------------------

# The change's 13 flops are new sinks of the clock tree, on the leaf nets of
# their groups' flops, and the 1.0 gates that fed only the changed logic are
# removed. Both lists are printed by the change list (lines 'sink' and
# 'dead') and follow the patch.
[frozen]
start  = "build/rcd/final/rcd.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_axi.w_data[16]$*", "u_axi.w_data[17]$*", "u_axi.w_data[18]$*", "u_axi.w_data[19]$*",
  "u_axi.w_strb[2]$*",
  "u_csr.skip_cfg[0]$*", "u_csr.skip_cfg[1]$*", "u_csr.skip_cfg[2]$*", "u_csr.skip_cfg[3]$*",
  "u_descr.skip[0]$*", "u_descr.skip[1]$*", "u_descr.skip[2]$*", "u_descr.skip[3]$*",
  "_20535_", "_20538_", "_20540_", "_20543_", "_20545_", "_20548_", "_20550_", "_20552_",
  "_20553_", "_20556_", "_20558_", "_20560_", "_20562_", "_20563_", "_20565_", "_20568_",
  "_20569_", "_20570_", "_20571_", "_20573_", "_20574_", "_20575_", "_20576_", "_20577_",
  "_20579_", "_20663_", "_20665_", "_20670_", "_20672_", "_20673_", "_25740_", "_25741_",
  "_25742_", "_28944_", "_28946_", "_28948_", "_28950_", "_34501_", "_34502_", "_34503_",
  "_34505_", "_34506_", "_34507_", "_34508_", "_34512_", "_34513_", "_34514_", "_34515_",
  "_34516_", "_34517_", "_34518_", "_34585_",
]
reason = "the SYNC.skip flops of release 1.1 are new clock sinks beside their groups' flops, and the 1.0 gates removed drove only logic that the change replaced"

# ----------------------------------------------------------------------------
# goals of the change
# ----------------------------------------------------------------------------

# No 1.0 cell may move or change size, so every 1.0 wire that the change
# does not touch stays as it was routed.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# 13 flops and the gates that no spare serves, with room for hold buffers
# on the new paths
[[goal]]
figure = "cells_added"
max    = 100

[[goal]]
figure = "cells_removed"
max    = 60

# The changed nets and the neighbours that the router moves to fit them,
# about 2.5% of the block's 23,500 nets
[[goal]]
figure = "nets_rerouted"
max    = 600
