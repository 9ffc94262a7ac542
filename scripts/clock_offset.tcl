# ============================================================================
# clock_offset.tcl: clock arrivals and crossing slacks at one corner
# ============================================================================

set corners $::env(OFFSET_CORNER)
source flow/setup.tcl
set ::clock_tree_built 1
load_stage $::env(OFFSET_STAGE)
set_propagated_clock [all_clocks]

# A stage before routing has no extraction and is timed on placement
# estimates, as the tree stage times itself.
if {$::env(OFFSET_SPEF) eq ""} {
  estimate_parasitics -placement
} else {
  read_spef $::env(OFFSET_SPEF)
}

set out [open $::env(OFFSET_TABLE) w]

proc emit {args} {
  puts $::out [join $args \t]
}

proc memory {pin} {
  get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory
}

emit worst setup [format %.3f [worst_slack -max]]
emit worst hold [format %.3f [worst_slack -min]]

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# The arrival is the mean of the early and late rising arrival, as in the
# sign-off's clock figures. SRAM clock pins also give their late rising slew.
set sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    emit unclocked [get_full_name $pin] [llength $clocks]
    continue
  }
  set kind register
  if {[memory $pin]} {
    set kind sram
    lappend sram_clock_pins $pin
    emit slew [get_full_name $pin] [format %.3f [get_property $pin slew_max_rise]]
  }
  set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  emit sink $kind [get_full_name $clocks] [get_full_name $pin] [format %.3f $arrival]
}
if {[llength $sram_clock_pins] == 0} {
  error "no SRAM clock pin in $::env(OFFSET_STAGE)"
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# One path for each endpoint, the worst. The clocks of a path are the ones
# the timer gives it, and a port at either end is marked.
proc side {pin} {
  expr {[get_property $pin is_port] ? "port" : [memory $pin] ? "sram" : "cell"}
}

proc emit_paths {kind check args} {
  set delay [dict get {setup max hold min} $check]
  set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    emit path $kind $check \
      [get_full_name [get_property $path startpoint_clock]] [get_full_name [get_property $path endpoint_clock]] \
      [side $start] [side $end] [get_full_name $start] [get_full_name $end] \
      [format %.3f [get_property $path slack]]
  }
  return [llength $paths]
}

# Between clocks
set crossings 0
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch eq $capture} {
      continue
    }
    foreach check {setup hold} {
      incr crossings [emit_paths crossing $check -from $launch -to $capture]
    }
  }
}
if {$crossings == 0} {
  error "no path between clocks in $::env(OFFSET_STAGE)"
}

# SRAM reads start at the SRAM clock pins, one SRAM at a time so that each
# keeps its own worst paths, and writes end at every other SRAM input (data,
# address and enables).
set sram_inputs {}
foreach pin $sram_clock_pins {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other direction] eq "input" && ![get_property $other is_clock]} {
      lappend sram_inputs $other
    }
  }
}
foreach check {setup hold} {
  foreach pin $sram_clock_pins {
    if {[emit_paths read $check -from $pin] == 0} {
      error "no $check path from [get_full_name $pin]"
    }
  }
  if {[emit_paths write $check -to $sram_inputs] == 0} {
    error "no $check path into the SRAM inputs"
  }
}

emit end
close $out
