# ============================================================================
# final.tcl: final DEF, netlist and timing reports
# ============================================================================

set corners {ss ff}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 7_eco
set_propagated_clock [all_clocks]

file mkdir $results/final

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_def $results/final/rcd.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $results/final/rcd.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $results/final/rcd_power.v

# ----------------------------------------------------------------------------
# Timing on the extracted wires
# ----------------------------------------------------------------------------

read_spef $results/7_eco.spef
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 3
}
