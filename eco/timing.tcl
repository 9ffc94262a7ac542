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

# Paths that the change made or rewired are held to the hold margin of the
# 1.0 layout, whose least hold at FF is 11.6 ps, so that the change leaves
# the block's hold figures as they were. The margin is added to the 8 ps of
# uncertainty at the clock pins of the endpoints that the change list
# names. The new flops that take data from axi_clk also keep the axi_clk
# window of 1.0 (Integration notes, section 2), the least hold at FF of the
# 1.0 paths from axi_clk to clk.
set endpoints [dict create]
set list [open $::env(ECO_HOLD_ENDPOINTS)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    dict set endpoints [string map {"\\" ""} [string trim $line]] 0
  }
}
close $list
set crossing 0
foreach cell [get_cells *] {
  set name [string map {"\\" ""} [get_full_name $cell]]
  set margin -1
  if {[string match $::env(ECO_CROSSING) $name]} {
    set margin $::env(ECO_WINDOW)
    incr crossing
  } elseif {[dict exists $endpoints $name]} {
    set margin $::env(ECO_HOLD_MARGIN_NEW)
  }
  if {$margin < 0} {
    continue
  }
  dict set endpoints $name 1
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      set_clock_uncertainty -hold [expr {8 + $margin}] $pin
    }
  }
}
dict for {name seen} $endpoints {
  if {!$seen} {
    error "the change list names $name, which the layout does not have"
  }
}
if {$crossing == 0} {
  error "no cell matches ECO_CROSSING ($::env(ECO_CROSSING))"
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
