# ============================================================================
# views_model.tcl: Liberty model of the block at one corner
# ============================================================================

# Each corner gets a session of its own, because with both corners loaded
# the fast model takes the slow corner's clock-to-output.
set corners $::env(VIEW_CORNER)
source [file dirname [info script]]/setup.tcl
read_db $results/7_eco.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Driving cells and derates are left out of the model's constraints. A
# driving cell on the clock port adds its delay to every arc, and the SoC
# derates the block's instance as a whole, so derated arcs would count the
# margin twice.
set work $::env(VIEWS_WORK)
set source [open $::env(FUNC_SDC)]
set model_sdc $work/rcd_func_$corners.sdc
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)\s} $line]} {
    puts $target $line
  }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

read_spef $::env(VIEWS_DIR)/rcd.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name rcd_$corners -cell_name rcd $::env(VIEWS_DIR)/rcd_$corners.lib
