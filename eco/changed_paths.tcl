# ============================================================================
# changed_paths.tcl: slack at the changed logic's endpoints
# ============================================================================

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design rcd

# The sign-off writes its constraints in ns and fF
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(CORNER_SDC)
read_spef $::env(CORNER_SPEF)

# This timer crashes when a pin's slack is read before the first full
# update, so the worst slack is asked for first.
set worst_max [sta::worst_slack_cmd max]
set worst_min [sta::worst_slack_cmd min]

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# One name a line, as the change list prints it (register or clock gate,
# with its brackets escaped). Register copies of the layout count too.
set names {}
set list [open $::env(ENDPOINTS)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend names [string map {"\\" ""} [string trim $line]]
  }
}
close $list

set out [open $::env(TABLE) w]
puts $out [join {endpoint pin max_ns min_ns} \t]
set found [dict create]
foreach cell [get_cells *] {
  set full [string map {"\\" ""} [get_full_name $cell]]
  foreach name $names {
    if {$full ne $name && [string first "$name\$" $full] != 0 && [string first "$name." $full] != 0} {
      continue
    }
    dict set found $name 1
    foreach pin [get_pins -of_objects $cell] {
      set port [get_property $pin lib_pin_name]
      if {$port ni {D ENA SI}} {
        continue
      }
      set max [get_property $pin slack_max]
      set min [get_property $pin slack_min]
      puts $out [join [list $full $port [format %.4f $max] [format %.4f $min]] \t]
    }
  }
}
foreach name $names {
  if {![dict exists $found $name]} {
    error "no cell of the netlist is $name"
  }
}
puts $out "end"
close $out
