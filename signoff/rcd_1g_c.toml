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

# ----------------------------------------------------------------------------
# faults of the own checks
# ----------------------------------------------------------------------------

# The faults of revision B, on the built files of revision C. Its own
# checks run through make revc-TARGET, which remakes the patched
# copy when a source changes. A fault patch of rtl/ must keep the line
# numbers of the file, or the release patches no longer apply exactly to
# the copy.

[[fault]]
name    = "scan_link_cut"
needs   = ["build/rcd_1g_c/synth/rcd.v", "build/rcd_1g_c/1_floorplan.odb", "build/rcd_1g_c/2_pdn.odb",
           "build/rcd_1g_c/3_scan.odb", "build/rcd_1g_c/4_place.odb", "build/rcd_1g_c/4_place.def",
           "build/rcd_1g_c/5_cts.odb", "build/rcd_1g_c/6_route.odb", "build/rcd_1g_c/6_route.def",
           "build/rcd_1g_c/6_route_rcx.spef", "build/rcd_1g_c/7_eco.odb", "build/rcd_1g_c/7_eco.spef",
           "build/rcd_1g_c/final/rcd.v", "build/rcd_1g_c/final/rcd.def"]
build   = "make -s -f Makefile -f tests/faults/faults.mk cut-scan-link SCAN_NETLIST=build/rcd_1g_c/final/rcd.v"
command = "make revc-scan-shift SCAN_NETLIST=build/rcd_1g_c/final/rcd.v"
says    = "reaches nothing, not exactly one SI pin or scan_out"

[[fault]]
name    = "scan_enable_tied"
needs   = ["build/rcd_1g_c/synth/rcd.v", "build/rcd_1g_c/1_floorplan.odb", "build/rcd_1g_c/2_pdn.odb",
           "build/rcd_1g_c/3_scan.odb", "build/rcd_1g_c/4_place.odb", "build/rcd_1g_c/4_place.def",
           "build/rcd_1g_c/5_cts.odb", "build/rcd_1g_c/6_route.odb", "build/rcd_1g_c/6_route.def",
           "build/rcd_1g_c/6_route_rcx.spef", "build/rcd_1g_c/7_eco.odb", "build/rcd_1g_c/7_eco.spef",
           "build/rcd_1g_c/final/rcd.v", "build/rcd_1g_c/final/rcd.def"]
build   = "make -s -f Makefile -f tests/faults/faults.mk tie-scan-enable SCAN_NETLIST=build/rcd_1g_c/final/rcd.v"
command = "make revc-scan-shift SCAN_NETLIST=build/rcd_1g_c/final/rcd.v"
says    = "1 of 8 chains failed"

# The RTL runs read the cases of the patched copy, because the 1.0 cases
# expect the release 1.0 values of ID and STATUS.
[[fault]]
name    = "axi_reset_removed"
needs   = ["build/rcd_1g_c/synth/rcd.v", "build/rcd_1g_c/1_floorplan.odb", "build/rcd_1g_c/2_pdn.odb",
           "build/rcd_1g_c/3_scan.odb", "build/rcd_1g_c/4_place.odb", "build/rcd_1g_c/4_place.def",
           "build/rcd_1g_c/5_cts.odb", "build/rcd_1g_c/6_route.odb", "build/rcd_1g_c/6_route.def",
           "build/rcd_1g_c/6_route_rcx.spef", "build/rcd_1g_c/7_eco.odb", "build/rcd_1g_c/7_eco.spef",
           "build/rcd_1g_c/final/rcd.v", "build/rcd_1g_c/final/rcd.def"]
patch   = "tests/faults/axi_reset_kept_lines.patch"
build   = "make revc-synth SYNTH_THREADS=4"
command = "make revc-xcheck XCHECK_CASES=+cases=build/rcd_15/src/tests/cases"
says    = "s_axi_awready unknown"

[[fault]]
name    = "clone_limit_raised"
needs   = ["build/rcd_1g_c/synth/rcd.v", "build/rcd_1g_c/1_floorplan.odb", "build/rcd_1g_c/2_pdn.odb",
           "build/rcd_1g_c/3_scan.odb", "build/rcd_1g_c/4_place.odb", "build/rcd_1g_c/4_place.def",
           "build/rcd_1g_c/5_cts.odb", "build/rcd_1g_c/6_route.odb", "build/rcd_1g_c/6_route.def",
           "build/rcd_1g_c/6_route_rcx.spef", "build/rcd_1g_c/7_eco.odb", "build/rcd_1g_c/7_eco.spef",
           "build/rcd_1g_c/final/rcd.v", "build/rcd_1g_c/final/rcd.def"]
patch   = "tests/faults/clone_limit_revb.patch"
build   = "make revc-place PNR_THREADS=4"
command = "make revc-fanout PNR_THREADS=4"
says    = "sinks, more than 16"

[[fault]]
name    = "stage_downsized"
needs   = ["build/rcd_1g_c/synth/rcd.v", "build/rcd_1g_c/1_floorplan.odb", "build/rcd_1g_c/2_pdn.odb",
           "build/rcd_1g_c/3_scan.odb", "build/rcd_1g_c/4_place.odb", "build/rcd_1g_c/4_place.def",
           "build/rcd_1g_c/5_cts.odb", "build/rcd_1g_c/6_route.odb", "build/rcd_1g_c/6_route.def",
           "build/rcd_1g_c/6_route_rcx.spef", "build/rcd_1g_c/7_eco.odb", "build/rcd_1g_c/7_eco.spef",
           "build/rcd_1g_c/final/rcd.v", "build/rcd_1g_c/final/rcd.def"]
build   = "make -s -f Makefile -f tests/faults/faults.mk slow-stage GRADE=1g_c PNR_THREADS=4"
command = "make revc-stage-balance PNR_THREADS=4"
says    = "faster than the slowest stage, more than 150 ps"

[[fault]]
name    = "slvt_swap"
needs   = ["build/rcd_1g_c/synth/rcd.v", "build/rcd_1g_c/1_floorplan.odb", "build/rcd_1g_c/2_pdn.odb",
           "build/rcd_1g_c/3_scan.odb", "build/rcd_1g_c/4_place.odb", "build/rcd_1g_c/4_place.def",
           "build/rcd_1g_c/5_cts.odb", "build/rcd_1g_c/6_route.odb", "build/rcd_1g_c/6_route.def",
           "build/rcd_1g_c/6_route_rcx.spef", "build/rcd_1g_c/7_eco.odb", "build/rcd_1g_c/7_eco.spef",
           "build/rcd_1g_c/final/rcd.v", "build/rcd_1g_c/final/rcd.def"]
build   = "make -s -f Makefile -f tests/faults/faults.mk slvt-swap GRADE=1g_c"
command = "make revc-slvt-share"
says    = "of the cells are SLVT, above 25%"

# The placement is brought up to date before its DEF is damaged, because
# check-floorplan remakes a stale placement and would write over the damage.
[[fault]]
name    = "macro_in_channel"
needs   = ["build/rcd_1g_c/synth/rcd.v", "build/rcd_1g_c/1_floorplan.odb", "build/rcd_1g_c/2_pdn.odb",
           "build/rcd_1g_c/3_scan.odb", "build/rcd_1g_c/4_place.odb", "build/rcd_1g_c/4_place.def",
           "build/rcd_1g_c/5_cts.odb", "build/rcd_1g_c/6_route.odb", "build/rcd_1g_c/6_route.def",
           "build/rcd_1g_c/6_route_rcx.spef", "build/rcd_1g_c/7_eco.odb", "build/rcd_1g_c/7_eco.spef",
           "build/rcd_1g_c/final/rcd.v", "build/rcd_1g_c/final/rcd.def"]
build   = "make revc-place PNR_THREADS=4 && make -s -f Makefile -f tests/faults/faults.mk move-macros GRADE=1g_c"
command = "make revc-check-floorplan PNR_THREADS=4"
says    = "um wide, at least 14.0 um needed"

[[fault]]
name    = "scan_chain_count"
needs   = ["build/rcd_1g_c/synth/rcd.v", "build/rcd_1g_c/1_floorplan.odb", "build/rcd_1g_c/2_pdn.odb",
           "build/rcd_1g_c/3_scan.odb", "build/rcd_1g_c/4_place.odb", "build/rcd_1g_c/4_place.def",
           "build/rcd_1g_c/5_cts.odb", "build/rcd_1g_c/6_route.odb", "build/rcd_1g_c/6_route.def",
           "build/rcd_1g_c/6_route_rcx.spef", "build/rcd_1g_c/7_eco.odb", "build/rcd_1g_c/7_eco.spef",
           "build/rcd_1g_c/final/rcd.v", "build/rcd_1g_c/final/rcd.def"]
patch   = "tests/faults/scan_chains.patch"
command = "make revc-check-floorplan PNR_THREADS=4"
says    = "chain 7 branches or ends after 0 flops"

# Checks of the layout plan, each fault on a built file that its check
# reads

[[fault]]
name    = "spare_moved"
needs   = ["build/rcd_1g_c/4_place.def", "build/rcd_1g_c/final/rcd.def"]
build   = "make -s -f Makefile -f tests/faults/faults.mk move-spare GRADE=1g_c"
command = "make revc-check-spares"
says    = "moved from"

[[fault]]
name    = "loop_register_outside"
needs   = ["build/rcd_1g_c/final/rcd.def"]
build   = "make -s -f Makefile -f tests/faults/faults.mk move-loop-register GRADE=1g_c"
command = "make revc-check-loop-region"
says    = "outside the region timing_loop"

[[fault]]
name    = "offset_buffer_removed"
needs   = ["build/rcd_1g_c/7_eco.odb", "build/rcd_1g_c/7_eco.spef"]
build   = "make -s -f Makefile -f tests/faults/faults.mk remove-offset-buffer GRADE=1g_c PNR_THREADS=4"
command = "make revc-check-clocks"
says    = "ps at SS, outside"

[[fault]]
name    = "hold_buffers_repeated"
needs   = ["build/rcd_1g_c/final/rcd.v"]
build   = "make -s -f Makefile -f tests/faults/faults.mk repeat-hold-buffers GRADE=1g_c"
command = "make revc-check-hold-buffers"
says    = "hold buffers from the tree stage and the routed repair, more than"

# The SRAM clock gates, sized to drive the SRAM clock pins
[[fault]]
name    = "sram_gate_shrunk"
needs   = ["build/rcd_1g_c/7_eco.odb", "build/rcd_1g_c/7_eco.spef"]
build   = "make -s -f Makefile -f tests/faults/faults.mk shrink-sram-gate GRADE=1g_c PNR_THREADS=4"
command = "make revc-check-clocks"
says    = "SRAM clock slew of"

# The four SRAM clock pins on one feed net, within their window
[[fault]]
name    = "sram_clock_delayed"
needs   = ["build/rcd_1g_c/7_eco.odb", "build/rcd_1g_c/7_eco.spef"]
build   = "make -s -f Makefile -f tests/faults/faults.mk delay-sram-clock GRADE=1g_c PNR_THREADS=4"
command = "make revc-check-clocks"
says    = "SRAM clock arrivals spread over"
