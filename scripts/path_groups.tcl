# ============================================================================
# path_groups.tcl: worst setup and hold slack of each path group
# ============================================================================
#
# Reads a layout database (GROUPS_DB), its extraction (GROUPS_SPEF, or wires
# estimated from placement when empty) and the functional constraints
# (FUNC_SDC), and prints the worst setup slack at SS of each group of paths:
# the units by the register that ends a path, the SRAM's read and write, the
# port groups and the crossings between the two clocks. With GROUPS_HOLD = 1
# the libraries are those of FF and the figures are hold slack.

foreach lib $::env(LIB) {
  read_liberty $lib
}
read_db $::env(GROUPS_DB)

# A database before the clock tree (GROUPS_IDEAL = 1) is timed with ideal
# clocks, as the placement stage times it
set ideal [expr {[info exists ::env(GROUPS_IDEAL)] && $::env(GROUPS_IDEAL) eq "1"}]
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
if {$::env(GROUPS_SPEF) ne ""} {
  read_spef $::env(GROUPS_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set hold [expr {[info exists ::env(GROUPS_HOLD)] && $::env(GROUPS_HOLD) eq "1"}]
set kind [expr {$hold ? "min" : "max"}]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# A path belongs to the first group whose rule it meets. Rules see the
# start and end names (ports without a unit), and the two clocks.
proc group_of {start end launch capture} {
  set start [string map {\\ {}} $start]
  set end   [string map {\\ {}} $end]
  if {$launch ne $capture && $launch ne "" && $capture ne ""} {
    return "crossing $launch -> $capture"
  }
  foreach {pattern group} {
    adc_*        "ADC and core reset in"
    rst_n        "ADC and core reset in"
    s_axi_*      "AXI in"
    axi_rst_n    "AXI in"
    scan_*       "scan ports"
  } {
    if {[string match $pattern $start]} {
      return $group
    }
  }
  foreach {pattern group} {
    phase_*      "phase code out"
    nrz_*        "NRZ out"
    s_axi_*      "AXI out"
    scan_*       "scan ports"
  } {
    if {[string match $pattern $end]} {
      return $group
    }
  }
  if {[string match *u_sram* $start]} {
    return "SRAM read"
  }
  if {[string match *u_sram* $end]} {
    return "SRAM write"
  }
  foreach {pattern group} {
    u_acs.*      "detector loop (ACS)"
    u_bmu.*      "branch metrics"
    u_eq.*       "equalizer"
    u_tr.*       "timing loop"
    u_pm.*       "path memory"
    u_adc.*      "ADC registers"
    u_descr.*    "descrambler"
    u_csr.*      "configuration registers"
    u_axi.*      "AXI interface"
  } {
    if {[string match $pattern $end]} {
      return $group
    }
  }
  return "other"
}

# ----------------------------------------------------------------------------
# Worst path of each endpoint
# ----------------------------------------------------------------------------

set endpoints [concat [all_registers -data_pins] [all_outputs] \
  [get_pins -of_objects [get_cells -hierarchical *u_sram*] -filter "direction == input"]]
set paths [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack]

array set worst {}
array set count {}
array set example {}
foreach path $paths {
  set start_pin [get_property $path startpoint]
  set end_pin   [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end   [get_full_name $end_pin]
  set launch  [get_property [get_property $path startpoint_clock] full_name]
  set capture [get_property [get_property $path endpoint_clock] full_name]
  set slack [get_property $path slack]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  set group [group_of $start $end $launch $capture]
  if {![info exists worst($group)] || $slack < $worst($group)} {
    set worst($group) $slack
    set example($group) "[string map {\\ {}} $start] -> [string map {\\ {}} $end]"
  }
  incr count($group)
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set title [expr {$hold ? "hold" : "setup"}]
puts [format "path-groups: %-32s %9s %9s  %s" group endpoints "$title ps" "worst path"]
foreach group [lsort [array names worst]] {
  puts [format "path-groups: %-32s %9d %9.1f  %s" $group $count($group) $worst($group) $example($group)]
}
puts [format "path-groups: %d paths in %d groups, worst %s slack %.1f ps" [llength $paths] \
  [array size worst] $title [worst_slack -$kind]]
