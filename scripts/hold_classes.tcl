# ============================================================================
# hold_classes.tcl: hold paths through each hold buffer at FF
# ============================================================================

set corners {ss ff}
source flow/setup.tcl
set ::clock_tree_built 1
load_stage $::env(HOLD_STAGE)

# ----------------------------------------------------------------------------
# Modes and parasitics
# ----------------------------------------------------------------------------

# The first named mode takes the place of the default one, so the
# functional constraints are read again under their own name.
read_sdc -mode func $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $corners {
  define_scene ${corner}_shift -mode shift -liberty $::env(LIB_[string toupper $corner])
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

if {$::env(HOLD_SPEF) eq ""} {
  estimate_parasitics -placement
} else {
  read_spef $::env(HOLD_SPEF)
}

set out [open $::env(HOLD_TABLE) w]

proc emit {args} {
  puts $::out [join $args \t]
}

emit worst func [format %.3f [worst_slack -min -scene ff]]
emit worst shift [format %.3f [worst_slack -min -scene ff_shift]]

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

proc output_pins {cell} {
  get_pins -of_objects $cell -filter "direction == output"
}

proc kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
    return sram
  }
  return cell
}

# First pins past a chain of buffers
proc feeds {pin} {
  set found {}
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      foreach next [output_pins $cell] {
        lappend found {*}[feeds $next]
      }
    } else {
      lappend found $load
    }
  }
  foreach port [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    if {[get_property $port direction] eq "output"} {
      lappend found $port
    }
  }
  return $found
}

set buffers [get_cells -quiet hold*]
if {[llength $buffers] == 0} {
  error "no hold buffer in $::env(HOLD_STAGE)"
}

# Every endpoint's worst path through the buffer, in both modes
foreach cell $buffers {
  set name [get_full_name $cell]
  emit hold $name [get_name [get_lib_cells -of_objects $cell]]
  set output [output_pins $cell]
  foreach pin [feeds $output] {
    emit feed $name [kind $pin] [get_property $pin name] [get_full_name $pin]
  }
  foreach {mode scene} {func ff shift ff_shift} {
    foreach path [find_timing_paths -through $output -path_delay min -scenes $scene \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      emit path $name $mode [format %.3f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint_clock]] [get_full_name [get_property $path endpoint_clock]] \
        [kind $start] [get_property $start name] [get_full_name $start] \
        [kind $end] [get_property $end name] [get_full_name $end]
    }
  }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

foreach cell [get_cells -quiet spare_*] {
  emit spare [get_full_name $cell] [get_name [get_lib_cells -of_objects $cell]]
}

emit end
close $out
