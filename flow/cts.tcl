# ============================================================================
# cts.tcl: clock trees, then setup and hold repair at both corners
# ============================================================================

set corners {ss ff}
source [file dirname [info script]]/setup.tcl
load_stage 4_place

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers, which costs hold buffers on every SRAM input.
# Their clock pins are taken off the net here and joined to the register
# tree's nearest leaf afterwards.

# The net at the head of a chain of buffers: a port's net or a clock gate's
# output.
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}

# An SRAM clocked through a gate of its own is moved with its gate: the
# gate's clock pin takes the SRAM's place on the tree.
proc own_clock_gate {iterm} {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  if {[llength [$net getITerms]] != 2} {
    return ""
  }
  return [[$driver getInst] findITerm CLK]
}

set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      set gate_clock [own_clock_gate $iterm]
      if {$gate_clock ne ""} {
        set iterm $gate_clock
      }
      lappend sram_clocks $iterm [clock_root [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The slew limit at register clock pins holds at the typical corner, and the
# tree is built at the slow one, so the target is set here and met with room.
set_max_transition $::env(CLOCK_SLEW) -clock_path [all_clocks]

# Kept spare flops are dont_touch from placement on, which the tree builder
# refuses, so they are freed while it runs
set spare_flops [lmap inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set inst
}]
if {$::env(SPARE_KEEP)} {
  foreach inst $spare_flops {
    $inst setDoNotTouch 0
  }
}
clock_tree_synthesis {*}$::env(CTS_ARGS)
if {$::env(SPARE_KEEP)} {
  foreach inst $spare_flops {
    $inst setDoNotTouch 1
  }
}

# The SRAM takes the leaf nearest to its clock pin among those that hang
# from its own root through buffers alone, so never one behind a clock gate.
proc nearest_leaf {iterm root} {
  lassign [$iterm getAvgXY] found x y
  return [nearest_leaf_at $x $y $root [[$iterm getInst] getName]]
}

proc nearest_leaf_at {x y root name} {
  set best {}
  set best_distance {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[clock_root $net] eq $root} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root for $name"
  }
  return $best
}

# The SRAMs sit together in the channel and often take one leaf. Their buffers
# are hung below a copy of that leaf's feed buffer, placed among them, and
# not on the feed net itself, which then made its own two leaves the latest
# of the tree. The SRAMs keep the registers' depth and load no register net.
# SRAM_CLOCK_LEVEL takes them one level up (on the copy of the feed buffer)
# or two (on the feed buffer's own input), for an earlier SRAM clock.
#
# The leaf nearest to one SRAM may hang a level deeper than the others'
# (bank 0 in release 1.5, 13 to 16 ps late). SRAM_CLOCK_COMMON = 1 gives every
# SRAM the leaf nearest the middle of their clock pins, so that all hang on
# one net.
set common_leaf {}
if {$::env(SRAM_CLOCK_COMMON)} {
  set sum_x 0
  set sum_y 0
  foreach {iterm root} $sram_clocks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $sram_clocks] / 2}]
  set common_leaf [nearest_leaf_at [expr {$sum_x / $count}] [expr {$sum_y / $count}] $root "the SRAM cluster"]
  puts "SRAM clocks share the feed of [$common_leaf getName]"
}
set feeds [dict create]
foreach {iterm root} $sram_clocks {
  if {$common_leaf ne ""} {
    set leaf $common_leaf
  } else {
    set leaf [nearest_leaf $iterm $root]
  }
  set feed [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
  dict lappend feeds [$feed getName] $iterm $leaf
}

dict for {feed_name members} $feeds {
  set feed_driver [[[$block findNet $feed_name] getFirstOutput] getInst]
  set upper [[$feed_driver findITerm A] getNet]
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach {iterm leaf} $members {
    $iterm connect $upper
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  if {$::env(SRAM_CLOCK_LEVEL) >= 2} {
    continue
  }
  insert_buffer -buffer_cell [[$feed_driver getMaster] getName] -load_pins $pins \
    -location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]] \
    -buffer_name sram_clock_feed -net_name sram_clock_feed
  if {$::env(SRAM_CLOCK_LEVEL) >= 1} {
    continue
  }

  foreach {iterm leaf} $members pin $pins {
    set leaf_driver [[$leaf getFirstOutput] getInst]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell [[$leaf_driver getMaster] getName] -load_pins [list $pin] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name sram_clock_buffer -net_name sram_clock
    puts "[[$iterm getInst] getName] clocked beside [$leaf getName], feed $feed_name"
  }
}

# An SRAM's own gate drives its 25 fF clock pin, which the wrapper's
# smallest gate would give a slew of about 300 ps at SS
if {$::env(SRAM_CLOCK_GATE) ne ""} {
  set gate_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
  foreach {iterm root} $sram_clocks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    $inst swapMaster $gate_master
    puts "[$inst getName] sized to $::env(SRAM_CLOCK_GATE)"
  }
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which the
# constraints find only once the tree is built.
# The first named mode takes the place of the default one and of all set
# in it, so the functional constraints are read again under their own name.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock offset
# ----------------------------------------------------------------------------

# The mean arrival at one clock's registers may be set against another
# clock's (CLOCK_OFFSET: clock, reference clock, corner and offset in ps).
# Only the clock itself is buffered, at its root, one buffer at a time, so
# the reference clock and its ports keep their tree. Both corners are
# loaded, so SS is read from late arrivals and FF from early ones.
set macro_masters [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]

proc clock_pins {clock macros} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock] -edge_triggered -cells] -filter "is_clock"] {
    if {([get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters) == $macros} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {clock macros corner} {
  set property [expr {$corner eq "ss" ? "arrival_max_rise" : "arrival_min_rise"}]
  set pins [clock_pins $clock $macros]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  expr {[llength $pins] > 0 ? $sum / [llength $pins] : 0.0}
}

proc report_offsets {title} {
  foreach corner {ss ff} {
    set clk_mean [mean_arrival clk 0 $corner]
    set axi_mean [mean_arrival axi_clk 0 $corner]
    set sram_mean [mean_arrival clk 1 $corner]
    puts [format "%s: clk registers %.1f ps, axi_clk registers %.1f ps (%+.1f), SRAMs %.1f ps (%+.1f) at %s" \
      $title $clk_mean $axi_mean [expr {$axi_mean - $clk_mean}] $sram_mean [expr {$sram_mean - $clk_mean}] \
      [string toupper $corner]]
  }
}

proc offset {clock reference corner} {
  expr {[mean_arrival $clock 0 $corner] - [mean_arrival $reference 0 $corner]}
}

if {[llength $::env(CLOCK_OFFSET)] > 0} {
  estimate_parasitics -placement
  report_offsets "tree"
  lassign $::env(CLOCK_OFFSET) offset_clock reference_clock corner target
  set error [expr {$target - [offset $offset_clock $reference_clock $corner]}]
  if {$error < -10.0} {
    error "$offset_clock is already [expr {-$error}] ps later than the target against $reference_clock"
  }
  set early $offset_clock
  set port [get_property [lindex [get_property [get_clocks $early] sources] 0] full_name]
  set root [[[$block findBTerm $port] getNet] getName]

  # Buffers are added until the offset reaches the target, and their sizes
  # then take it back, since one buffer is about as long as the window
  set sign [expr {$error > 0 ? 1 : -1}]
  set threshold 10.0
  set added {}
  while {$error * $sign > $threshold} {
    if {[llength $added] == 8} {
      error "eight buffers at the root of $early leave the offset [offset $offset_clock $reference_clock $corner] ps"
    }
    set name clock_offset_[llength $added]
    insert_buffer -net [get_nets $root] -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -buffer_name $name -net_name $name

    # The tool may number the name it was given, so the new buffer is found
    # as the load of the root net
    set loads [[$block findNet $root] getITerms]
    if {[llength $loads] != 1} {
      error "the root net $root of $early has [llength $loads] loads after a buffer was added"
    }
    lappend added [[[lindex $loads 0] getInst] getName]
    estimate_parasitics -placement
    set error [expr {$target - [offset $offset_clock $reference_clock $corner]}]
    set threshold 0.0
    puts [format "buffer %s at the root of %s: offset %+.1f ps" [lindex $added end] $early [offset $offset_clock $reference_clock $corner]]
  }

  # Each buffer in turn, the last first, takes the size nearest the target
  # among CLOCK_OFFSET_CELLS
  foreach name [lreverse $added] {
    set best {}
    foreach cell $::env(CLOCK_OFFSET_CELLS) {
      replace_cell $name $cell
      estimate_parasitics -placement
      set miss [expr {abs($target - [offset $offset_clock $reference_clock $corner])}]
      puts [format "  %s as %s: %+.1f ps" $name $cell [offset $offset_clock $reference_clock $corner]]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $cell $miss]
      }
    }
    replace_cell $name [lindex $best 0]
    estimate_parasitics -placement
  }
  set miss [expr {abs($target - [offset $offset_clock $reference_clock $corner])}]
  if {$miss > 10.0} {
    error "the offset of $offset_clock to $reference_clock misses $target ps by $miss ps"
  }
  report_offsets "offset set"
}

# Shift mode at both corners. Its scan_en also counts from the AXI clock's
# mean arrival, about 30 ps ahead of the core clock's, which the functional
# constraints never time. The SE pins of core flops then miss hold there
# (r05), so hold is repaired in both modes.
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $corners {
  define_scene ${corner}_shift -mode shift -liberty $::env(LIB_[string toupper $corner])
}
set_mode shift
set_propagated_clock [all_clocks]

# Placement estimates read scan_en paths from the AXI clock 30 ps better
# than sign-off did, against 20 ps for the others, so they get that much
# more hold margin.
set_clock_uncertainty -hold [expr {8 + $::env(SHIFT_HOLD_MARGIN)}] -from [get_clocks axi_clk] -to [get_clocks clk]
set_mode func
estimate_parasitics -placement

puts "after the tree"
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# scan_en is left free while repairing, so that the shift paths (scan_en
# to SE, and each chain link) get hold repair too. The functional case
# analysis is restored for the reports.
unset_case_analysis [get_ports scan_en]
# Setup is repaired 30 ps beyond the placement margin. At the bare margin the
# repair stopped wherever its last step left the detector loop, +39 or +59 ps
# at sign-off on trees that clock that loop alike (r13).
repair_timing -setup -setup_margin [expr {$::env(SETUP_MARGIN) + 30}]
source [file dirname [info script]]/vt.tcl
vt_speed_up cts
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
source [file dirname [info script]]/regions.tcl
join_regions
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 3
}
report_clock_skew -digits 3
report_design_area
puts "instances [llength [$block getInsts]]"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $results/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $results/5_cts_paths.rpt

save_stage 5_cts
