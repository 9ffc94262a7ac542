# ============================================================================
# metal_timing.tcl: slacks of a layout and of its changed nets
# ============================================================================

set corners {ss ff}
source [file dirname [info script]]/../flow/setup.tcl
set ::clock_tree_built 1

read_db $::env(METAL_TIMING_DB)
read_sdc $::env(FUNC_SDC)
apply_layer_settings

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

read_spef $::env(METAL_TIMING_SPEF)

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

proc read_list {path} {
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}

# Setup at SS and hold at FF in both modes. The worst path of every path
# group is asked for, and the least of them is kept.
set checks {func ss setup max func ff hold min shift ss_shift setup max shift ff_shift hold min}

proc worst_path {out kind name option objects} {
  foreach {mode scene check delay} $::checks {
    set worst ""
    foreach end [find_timing_paths $option $objects -path_delay $delay -scenes $scene -group_path_count 1] {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      puts $out [join [list $kind $name $mode $check none] \t]
      continue
    }
    puts $out [join [list $kind $name $mode $check [format %.1f [get_property $worst slack]] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
      [get_name [get_property $worst startpoint_clock]] [get_name [get_property $worst endpoint_clock]]] \t]
  }
}

set out [open $::env(METAL_TIMING_TABLE) w]
foreach {mode scenes} {func {ss ff} shift {ss_shift ff_shift}} {
  foreach scene $scenes {
    puts $out [join [list block $scene $mode setup [format %.1f [worst_slack -max -scene $scene]]] \t]
    puts $out [join [list block $scene $mode hold [format %.1f [worst_slack -min -scene $scene]]] \t]
  }
}

# Nets of the change, through their driver. A new net is absent from the
# start layout.
set new_nets [read_list $::env(METAL_NEW_NETS)]
foreach name [read_list $::env(METAL_CHANGED_NETS)] {
  set kind [expr {$name in $new_nets ? "new" : "rerouted"}]
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts $out [join [list $kind $name - - absent] \t]
    continue
  }
  worst_path $out $kind $name -through $net
}

# Registers that the map names, by cell name or RTL name, through their
# data pin. In the corrected layout they must be exactly the endpoints that
# the new nets reach.
set endpoints {}
foreach name $::env(METAL_ENDPOINTS) {
  set cells [get_cells -quiet [list $name [string map {[ \\[ ] \\]} $name]\$*]]
  set pins [get_pins -quiet -of_objects $cells -filter "lib_pin_name == D"]
  if {[llength $pins] == 0} {
    error "no register $name with a data pin in the layout"
  }
  lappend endpoints {*}[lmap pin $pins {get_full_name $pin}]
}
if {[llength $endpoints] == 0} {
  error "the map names no endpoint"
}
if {$::env(METAL_TIMING_ROLE) eq "corrected"} {
  set reached [lmap pin [get_fanout -from [get_nets $new_nets] -endpoints_only -flat] {get_full_name $pin}]
  if {[lsort $reached] ne [lsort $endpoints]} {
    error "the new nets reach [lsort $reached], the map names [lsort $endpoints]"
  }
}
foreach name $endpoints {
  worst_path $out endpoint $name -to [get_pins $name]
}
puts $out end
close $out
