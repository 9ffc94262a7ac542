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

# The SoC delivers axi_clk within the window of 1.0, which hold at FF sets
# on the paths between the clocks (Integration notes, section 2). The new
# flops that take data from the other clock must not narrow it, so their
# hold is timed and repaired with the window's bound added to the 8 ps of
# uncertainty at their clock pins.
set crossing [get_cells -quiet $::env(ECO_CROSSING)]
if {[llength $crossing] == 0} {
  error "no cell matches ECO_CROSSING ($::env(ECO_CROSSING))"
}
foreach cell $crossing {
  set_clock_uncertainty -hold [expr {8 + $::env(ECO_WINDOW)}] [get_pins [get_full_name $cell]/CLK]
}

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

  # Repair may only add buffers. Every cell in place is held, so that no
  # 1.0 cell changes size and its wires stay valid.
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  foreach inst $held {
    $inst setDoNotTouch 0
  }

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
