# ============================================================================
# rcd_1g_eco.toml: sign-off configuration of the release 1.3 correction
# ============================================================================

include  = "signoff/rcd_1g.limits.toml"
design   = "build/rcd_1g_eco/design.json"
patience = 3

related_clocks = [["clk", "axi_clk"]]

# A snapshot of a layout can be judged with -D layout=FOLDER
[vars]
src    = "build/rcd_13/src"
synth  = "build/rcd_1g_eco/synth"
layout = "build/rcd_1g_eco/final"

[files]
synth = "$synth/rcd.v"
def   = "$layout/rcd.def"
gds   = "$layout/rcd.gds"

# ----------------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rcd_1g_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rcd_shift.sdc"]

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
reason = "scan flops are swapped in and the chains stitched after placement"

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
# frozen release 1.2 layout
# ----------------------------------------------------------------------------

# A metal-only correction: every cell, fill cell and clock-tree sink stays
# where release 1.2 placed it, and the masks below are held. The changed
# nets are routed on M2 to M7 only. Their V1 vias land on the M1 pins of
# the cells they connect, so each new via counts as a change of M1. The 20
# changed nets that have new vias are listed, so that M1 is held for every
# other net. The other two changed nets kept their vias.
[frozen]
start  = "build/rcd_1g/final/rcd.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M1", "V7", "M8", "V8", "M9"]
except = [
  "sync_found_next", "sync_found_match", "sync_found_held", "status_read_enable", "status2_base", "id0_base",
  "_02970_", "_02972_", "_03048_", "_10839_", "_13406_", "_13550_", "_13630_", "_13754_", "_20481_", "net574",
  "spare_descrambler_1_low", "spare_descrambler_1_high", "spare_axi_3_low", "spare_axi_4_low",
]
reason = "release 1.3 takes spare cells into use by rewiring them on M2 to M7, and the V1 vias of its changed nets land on the cells' M1 pins"

# ----------------------------------------------------------------------------
# goals of the correction
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The 6 new nets and the 16 nets that gain or lose a pin
[[goal]]
figure = "nets_rerouted"
max    = 22
