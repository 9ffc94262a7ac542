# ============================================================================
# clock_tree.tcl: clock trees and path groups of one corner
# ============================================================================

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design rcd

# The sign-off writes its constraints in ns and fF, not in the units of the
# ASAP7 libraries
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(CORNER_SDC)
read_spef $::env(CORNER_SPEF)

set out [open $::env(CORNER_TABLE) w]

proc emit {args} {
  puts $::out [join $args \t]
}

# This timer crashes when an arrival is read before the first full update,
# so the worst slacks (kept in seconds) are asked for first.
emit worst max [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]]
emit worst min [format %.6f [expr {[sta::worst_slack_cmd min] * 1e9}]]

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# The arrival is the mean of the early and late rising arrival, as in the
# sign-off's own clock figures.
proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc single_clock {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] > 1} {
    error "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  if {[llength $clocks] == 0} {
    return ""
  }
  return [get_full_name $clocks]
}

# A spare flop drives nothing, so only a register with a load counts
proc loaded {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "input"} {
        return 1
      }
    }
    if {[llength [get_ports -quiet -of_objects $net]] > 0} {
      return 1
    }
  }
  return 0
}

# Nearest clock gate above a clock pin, walking through buffers and inverters
# up to the port. Results are kept by net, since the tree fans out.
proc gate_above {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    error "clock pin [get_full_name $pin] has no net"
  }
  set name [get_full_name $net]
  if {[info exists ::gate_of($name)]} {
    return $::gate_of($name)
  }
  set drivers {}
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      lappend drivers $other
    }
  }
  if {[llength $drivers] == 0} {
    if {[llength [get_ports -quiet -of_objects $net]] != 1} {
      error "clock net $name has neither a driver nor a port"
    }
    set ::gate_of($name) ""
    return ""
  }
  if {[llength $drivers] > 1} {
    error "clock net $name has [llength $drivers] drivers"
  }
  set instance [get_cells -of_objects [lindex $drivers 0]]
  set clock_inputs {}
  foreach input [get_pins -of_objects $instance] {
    if {[get_property $input direction] eq "input" && [llength [get_property $input clocks]] > 0} {
      lappend clock_inputs $input
    }
  }
  if {[llength $clock_inputs] != 1} {
    error "clock net $name is driven by [get_full_name $instance] with [llength $clock_inputs] clock inputs"
  }
  set above [gate_above [lindex $clock_inputs 0]]
  set cell [get_lib_cells -of_objects $instance]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set ::gate_of($name) $above
  } else {
    set ::gate_of($name) [get_full_name $instance]
    set ::gate_pin([get_full_name $instance]) [lindex $clock_inputs 0]
  }
  return $::gate_of($name)
}

foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  set kind [expr {[get_property [get_lib_cells -of_objects $instance] is_memory] ? "sram" : "register"}]
  set clock [single_clock $pin]
  if {$clock eq ""} {
    emit sink $kind [get_full_name $instance] - - 0 -
    continue
  }
  set gate [gate_above $pin]
  emit sink $kind [get_full_name $instance] $clock [format %.6f [arrival $pin]] \
    [loaded $instance] [expr {$gate eq "" ? "-" : $gate}]
}

foreach gate [lsort [array names ::gate_pin]] {
  set pin $::gate_pin($gate)
  emit gate $gate [single_clock $pin] [format %.6f [arrival $pin]]
}

# ----------------------------------------------------------------------------
# Crossing paths
# ----------------------------------------------------------------------------

proc clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set instance [get_cells -of_objects $pin]
  foreach other [get_pins -of_objects $instance] {
    if {[get_property $other direction] eq "input" && [get_property $other is_clock]} {
      return $other
    }
  }
  return ""
}

# Reading an arrival frees the paths that a search returned, so the pins of
# every path are taken before any arrival is read.
foreach {launch capture} {clk axi_clk axi_clk clk} {
  set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    error "no path from $launch to $capture"
  }
  set pairs {}
  foreach path $paths {
    set start [clock_pin [get_property $path startpoint]]
    set end [clock_pin [get_property $path endpoint]]
    if {$start ne "" && $end ne ""} {
      lappend pairs $start $end
    }
  }
  foreach {start end} $pairs {
    emit crossing $launch $capture \
      [get_full_name [get_cells -of_objects $start]] [get_full_name [get_cells -of_objects $end]] \
      [format %.6f [arrival $start]] [format %.6f [arrival $end]]
  }
}

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

# Worst slack of the paths from one set of pins to another, leaving out the
# paths that start or end at a port where registers are asked for
proc worst {side from to ports} {
  set paths [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {$ports ne "in" && [get_property $start is_port]} {
      continue
    }
    if {$ports ne "out" && [get_property $end is_port]} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set interfaces {
  ADC          {adc_*}
  "phase code" {phase_code*}
  NRZ          {nrz_*}
  AXI          {s_axi_*}
  scan         {scan_*}
  reset        {rst_n axi_rst_n}
}
set groups {}
foreach launch {clk axi_clk} {
  foreach capture {clk axi_clk} {
    lappend groups "$launch to $capture" [all_registers -clock_pins -clock $launch] [get_clocks $capture] both
  }
}
foreach {interface patterns} $interfaces {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs] > 0} {
    lappend groups "$interface in" $inputs [all_clocks] in
  }
  if {[llength $outputs] > 0} {
    lappend groups "$interface out" [all_registers -clock_pins] $outputs out
  }
}
foreach {group from to ports} $groups {
  foreach side {max min} {
    set slack [worst $side $from $to $ports]
    if {$slack eq ""} {
      error "no $side path in group $group"
    }
    emit group $group $side [format %.6f $slack]
  }
}

emit end
close $out
