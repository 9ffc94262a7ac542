# ============================================================================
# rcd.toml: sign-off configuration of the rcd level
# ============================================================================

include = "signoff/rcd.limits.toml"
design  = "design.json"
patience = 3

related_clocks = [["clk", "axi_clk"]]

# A snapshot of a layout can be judged with -D layout=FOLDER
[vars]
synth  = "build/rcd/synth"
layout = "build/rcd/final"

[files]
synth = "$synth/rcd.v"
def   = "$layout/rcd.def"
gds   = "$layout/rcd.gds"

# ----------------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rcd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rcd_shift.sdc"]

# ----------------------------------------------------------------------------
# power and drop
# ----------------------------------------------------------------------------

# The workload power and the static drop are taken at SS. At its 0.63 V
# supply the drop is the largest share of the supply (1.39% against 1.13%
# at TT on the layout of r15).
[power]
corner = "SS"

# ----------------------------------------------------------------------------
# path memory SRAM
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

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
          "s_axi_wdata[19]", "s_axi_wdata[18]", "s_axi_wdata[17]", "s_axi_wdata[16]",
          "s_axi_wstrb[3]", "s_axi_wstrb[2]"]
reason = "no writable field lies above bit 15 (SYNC is the widest), so the upper data bits and byte strobes reach no register"

# ----------------------------------------------------------------------------
# faults of the own checks
# ----------------------------------------------------------------------------

# Damage to built files goes through tests/faults/faults.mk, which takes the
# file names from the checks' own make variables. The copy of a build over
# 3 GB holds large files only where they are named, so each fault names the
# layout's stages, which its build and command read or hold up to date.

[[fault]]
name    = "scan_link_cut"
needs   = ["build/rcd/synth/rcd.v", "build/rcd/1_floorplan.odb", "build/rcd/2_pdn.odb", "build/rcd/3_scan.odb",
           "build/rcd/4_place.odb", "build/rcd/4_place.def", "build/rcd/5_cts.odb", "build/rcd/6_route.odb",
           "build/rcd/6_route.def", "build/rcd/6_route_rcx.spef", "build/rcd/7_eco.odb", "build/rcd/7_eco.spef",
           "build/rcd/final/rcd.v", "build/rcd/final/rcd.def"]
build   = "make -s -f Makefile -f tests/faults/faults.mk cut-scan-link SCAN_NETLIST=build/rcd/final/rcd.v"
command = "make scan-shift SCAN_NETLIST=build/rcd/final/rcd.v"
says    = "reaches nothing, not exactly one SI pin or scan_out"

[[fault]]
name    = "scan_enable_tied"
needs   = ["build/rcd/synth/rcd.v", "build/rcd/1_floorplan.odb", "build/rcd/2_pdn.odb", "build/rcd/3_scan.odb",
           "build/rcd/4_place.odb", "build/rcd/4_place.def", "build/rcd/5_cts.odb", "build/rcd/6_route.odb",
           "build/rcd/6_route.def", "build/rcd/6_route_rcx.spef", "build/rcd/7_eco.odb", "build/rcd/7_eco.spef",
           "build/rcd/final/rcd.v", "build/rcd/final/rcd.def"]
build   = "make -s -f Makefile -f tests/faults/faults.mk tie-scan-enable SCAN_NETLIST=build/rcd/final/rcd.v"
command = "make scan-shift SCAN_NETLIST=build/rcd/final/rcd.v"
says    = "1 of 8 chains failed"

[[fault]]
name    = "axi_reset_removed"
needs   = ["build/rcd/synth/rcd.v", "build/rcd/1_floorplan.odb", "build/rcd/2_pdn.odb", "build/rcd/3_scan.odb",
           "build/rcd/4_place.odb", "build/rcd/4_place.def", "build/rcd/5_cts.odb", "build/rcd/6_route.odb",
           "build/rcd/6_route.def", "build/rcd/6_route_rcx.spef", "build/rcd/7_eco.odb", "build/rcd/7_eco.spef",
           "build/rcd/final/rcd.v", "build/rcd/final/rcd.def"]
patch   = "tests/faults/axi_reset.patch"
build   = "make synth SYNTH_THREADS=4"
command = "make xcheck"
says    = "s_axi_awready unknown"

[[fault]]
name    = "clone_limit_raised"
needs   = ["build/rcd/synth/rcd.v", "build/rcd/1_floorplan.odb", "build/rcd/2_pdn.odb", "build/rcd/3_scan.odb",
           "build/rcd/4_place.odb", "build/rcd/4_place.def", "build/rcd/5_cts.odb", "build/rcd/6_route.odb",
           "build/rcd/6_route.def", "build/rcd/6_route_rcx.spef", "build/rcd/7_eco.odb", "build/rcd/7_eco.spef",
           "build/rcd/final/rcd.v", "build/rcd/final/rcd.def"]
patch   = "tests/faults/clone_limit.patch"
build   = "make place PNR_THREADS=4"
command = "make fanout PNR_THREADS=4"
says    = "sinks, more than 16"

[[fault]]
name    = "stage_downsized"
needs   = ["build/rcd/synth/rcd.v", "build/rcd/1_floorplan.odb", "build/rcd/2_pdn.odb", "build/rcd/3_scan.odb",
           "build/rcd/4_place.odb", "build/rcd/4_place.def", "build/rcd/5_cts.odb", "build/rcd/6_route.odb",
           "build/rcd/6_route.def", "build/rcd/6_route_rcx.spef", "build/rcd/7_eco.odb", "build/rcd/7_eco.spef",
           "build/rcd/final/rcd.v", "build/rcd/final/rcd.def"]
build   = "make -s -f Makefile -f tests/faults/faults.mk slow-stage PNR_THREADS=4"
command = "make stage-balance PNR_THREADS=4"
says    = "faster than the slowest stage, more than 150 ps"

[[fault]]
name    = "slvt_swap"
needs   = ["build/rcd/synth/rcd.v", "build/rcd/1_floorplan.odb", "build/rcd/2_pdn.odb", "build/rcd/3_scan.odb",
           "build/rcd/4_place.odb", "build/rcd/4_place.def", "build/rcd/5_cts.odb", "build/rcd/6_route.odb",
           "build/rcd/6_route.def", "build/rcd/6_route_rcx.spef", "build/rcd/7_eco.odb", "build/rcd/7_eco.spef",
           "build/rcd/final/rcd.v", "build/rcd/final/rcd.def"]
build   = "make -s -f Makefile -f tests/faults/faults.mk slvt-swap"
command = "make slvt-share"
says    = "of the cells are SLVT, above 25%"

[[fault]]
name    = "macro_in_channel"
needs   = ["build/rcd/synth/rcd.v", "build/rcd/1_floorplan.odb", "build/rcd/2_pdn.odb", "build/rcd/3_scan.odb",
           "build/rcd/4_place.odb", "build/rcd/4_place.def", "build/rcd/5_cts.odb", "build/rcd/6_route.odb",
           "build/rcd/6_route.def", "build/rcd/6_route_rcx.spef", "build/rcd/7_eco.odb", "build/rcd/7_eco.spef",
           "build/rcd/final/rcd.v", "build/rcd/final/rcd.def"]
build   = "make -s -f Makefile -f tests/faults/faults.mk move-macros"
command = "make check-floorplan PNR_THREADS=4"
says    = "um wide, at least 14.0 um needed"

[[fault]]
name    = "scan_chain_count"
needs   = ["build/rcd/synth/rcd.v", "build/rcd/1_floorplan.odb", "build/rcd/2_pdn.odb", "build/rcd/3_scan.odb",
           "build/rcd/4_place.odb", "build/rcd/4_place.def", "build/rcd/5_cts.odb", "build/rcd/6_route.odb",
           "build/rcd/6_route.def", "build/rcd/6_route_rcx.spef", "build/rcd/7_eco.odb", "build/rcd/7_eco.spef",
           "build/rcd/final/rcd.v", "build/rcd/final/rcd.def"]
patch   = "tests/faults/scan_chains.patch"
command = "make check-floorplan PNR_THREADS=4"
says    = "chain 7 branches or ends after 0 flops"
