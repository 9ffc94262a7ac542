# ============================================================================
# place.tcl: placement, scan stitching and timing repair
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage 3_scan

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The scan flops that replaced a unit's registers rejoin its region
source [file dirname [info script]]/regions.tcl
join_regions

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# The netlist at the end of global placement, before copies and chains, is
# the one that continuous integration proves equal to the RTL
write_verilog $results/4_gpl.v

# ----------------------------------------------------------------------------
# Register copies
# ----------------------------------------------------------------------------

# Copies are made from the placed loads and before stitching, so that they
# join the chains like any other flop.
source [file dirname [info script]]/clone.tcl
join_regions

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The clock port that reaches a pin, followed back through clock gates and
# clock buffers.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Spare flops of a grade that has them are made here, before stitching
if {[llength $::env(SPARE_FLOPS)] > 0} {
  set spare_stage flops
  source [file dirname [info script]]/spares.tcl
  set spare_stage logic
}

set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set source [clock_source [$inst findITerm CLK]]
  switch $source {
    clk     { lappend core_flops [list $inst $x $y] }
    axi_clk { lappend axi_flops [list $inst $x $y] }
    default { error "[$inst getName] is clocked from $source" }
  }
}

# Chains 0 to 6 share the core flops in bands of equal count, from the
# lowest band to the highest, in the order of their scan_in pins. Chain 7
# holds the AXI flops, so no chain crosses domains.
set core_chains $::env(SCAN_CHAINS)
incr core_chains -1
set pins {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  lappend pins [list $chain [$box yMin]]
}
set by_pin [lmap pin [lsort -integer -index 1 $pins] {lindex $pin 0}]

set core_flops [lsort -integer -index 2 $core_flops]
set count [llength $core_flops]
set chains [dict create]
set first 0
for {set band 0} {$band < $core_chains} {incr band} {
  set last [expr {($band + 1) * $count / $core_chains}]
  dict set chains [lindex $by_pin $band] [lrange $core_flops $first [expr {$last - 1}]]
  set first $last
}
dict set chains $core_chains $axi_flops

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties scan_out low, so the port's old driver, and any cell that
# drove only that one, is removed before the port takes the chain's end.
proc drive_output {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set driver [lindex [$old getITerms] 0]
    if {![$driver isOutputSignal]} {
      break
    }
    set inst [$driver getInst]
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $input
  }
  $bterm connect $net
}

# Within a chain the flops run west to east.
dict for {chain flops} $chains {
  set flops [lsort -integer -index 1 $flops]
  set net [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set out [$inst findITerm QN]
    set net [$out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $out connect $net
    }
  }
  drive_output "scan_out\[$chain\]" $net
  puts [format "chain %d: %5d flops" $chain [llength $flops]]
}

# Kept spare flops are dont_touch once stitched, so that no repair resizes them
if {$::env(SPARE_KEEP)} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# ----------------------------------------------------------------------------
# Incremental placement and electrical repair
# ----------------------------------------------------------------------------

global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# scan_en is held at 0 in the functional constraints, which keeps it from
# getting a port buffer and a buffer tree. The case is lifted for this step.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
source [file dirname [info script]]/vt.tcl
vt_speed_up place
join_regions
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spares come after the data flow's own cells are legal, so that they take
# the room that is left and move none of them far.
source [file dirname [info script]]/spares.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
puts "instances [llength [$block getInsts]]"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $results/4_place_paths.rpt

save_stage 4_place
write_def $results/4_place.def
write_verilog -remove_cells $::env(TAP_CELL) $results/4_place.v
