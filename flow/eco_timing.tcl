# ============================================================================
# eco_timing.tcl: timing after repair on the new extraction
# ============================================================================

set corners {ss ff}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 7_eco

# ----------------------------------------------------------------------------
# Modes and parasitics
# ----------------------------------------------------------------------------

read_sdc -mode func $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $corners {
  define_scene ${corner}_shift -mode shift -liberty $::env(LIB_[string toupper $corner])
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

read_spef $::env(ECO_SPEF)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

puts "after repair"
foreach {mode scenes} {func {ss ff} shift {ss_shift ff_shift}} {
  foreach scene $scenes {
    puts [format "  %-5s %-9s setup %7.1f ps  hold %7.1f ps" $mode $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $results/7_eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $results/7_eco_paths.rpt
