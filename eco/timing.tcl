# ============================================================================
# timing.tcl: timing and repair of the changed block
# ============================================================================

set corners {ss ff}
set here [file dirname [info script]]
source $here/../flow/setup.tcl
source $here/incremental.tcl
set ::clock_tree_built 1

set stage $::env(ECO_STAGE)
set repair $::env(ECO_REPAIR)
set eco_name [expr {$repair ? "eco_repair" : "eco_timing"}]

read_db $results/$stage.odb
read_sdc $::env(FUNC_SDC)
apply_layer_settings
define_modes

# Parasitics from OpenROAD's extraction of the stage's DEF
read_spef $results/$stage.spef

set out [open $results/$eco_name.txt w]
set failures [timing_lines $out $stage]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Final timing
# ----------------------------------------------------------------------------

if {!$repair} {
  report_design_area
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $results/$stage.paths.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $results/$stage.paths.rpt
  close $out
  if {$failures > 0} {
    error "the changed block has $failures timing or electrical failures"
  }
  exit
}

# ----------------------------------------------------------------------------
# Repair of what fails
# ----------------------------------------------------------------------------

snapshot
if {$failures > 0} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  legalize
  reroute
  refill
  check_routing
} else {
  set before(touched) {}
  set before(fill_removed) {}
}
write_edits $out {}
close $out

write_db $results/$::env(ECO_OUT).odb
write_def $results/$::env(ECO_OUT).def
