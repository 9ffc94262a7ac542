# ============================================================================
# rcd_1g_c.toml: sign-off configuration of revision C of the 1.0 GHz grade
# ============================================================================

include  = "signoff/rcd_1g_c.limits.toml"
design   = "build/rcd_1g_c/design.json"
patience = 3

related_clocks = [["clk", "axi_clk"]]

# A snapshot of a layout can be judged with -D layout=FOLDER
[vars]
src    = "build/rcd_15/src"
synth  = "build/rcd_1g_c/synth"
layout = "build/rcd_1g_c/final"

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
# power
# ----------------------------------------------------------------------------

# Revision C keeps revision B's power bound of 24.0 mW at SS on the
# workload, in its limits.
