# ============================================================================
# incremental.tcl: placement and routing of edits on a routed block
# ============================================================================

proc is_fill {master} {
  expr {[lsearch -exact $::env(FILL_CELLS) $master] >= 0}
}

proc connections {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

proc um {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc place_text {inst} {
  lassign [$inst getLocation] x y
  return "([um $x], [um $y])"
}

# ----------------------------------------------------------------------------
# State before the edits
# ----------------------------------------------------------------------------

# Cells, fill and net connections as they were, so that every edit can be
# listed and only changed nets are routed again.
proc snapshot {} {
  global before
  set block [ord::get_db_block]
  set before(masters) [dict create]
  set before(places) [dict create]
  set before(status) [dict create]
  set before(fill) {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_fill $master]} {
      lappend before(fill) [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getSourceType]]
      continue
    }
    dict set before(masters) [$inst getName] $master
    dict set before(places) [$inst getName] [$inst getLocation]
    dict set before(status) [$inst getName] [$inst getPlacementStatus]
  }
  set before(nets) [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set before(nets) [$net getName] [connections $net]
    }
  }
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Every cell that was there before and kept its master is locked, so only
# new and resized cells move into the free sites.
proc legalize {} {
  global before
  set block [ord::get_db_block]
  set free {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before(masters) $name] && [dict get $before(masters) $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    } else {
      lappend free $name
    }
  }
  if {[llength $free] > 0} {
    detailed_placement
  }
  dict for {name status} $before(status) {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
  return $free
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The old fill is put back wherever no new, moved or resized cell covers it, under
# its own name, and the gaps left around new cells get new fill.
proc refill {} {
  global before
  set block [ord::get_db_block]
  set db [ord::get_db]
  set covered [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before(places) $name] && [dict get $before(places) $name] eq [$inst getLocation]
        && [dict get $before(masters) $name] eq [[$inst getMaster] getName]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set removed {}
  foreach fill $before(fill) {
    lassign $fill name master x y orient source
    set cell [$db findMaster $master]
    set right [expr {$x + [$cell getWidth]}]
    set overlap 0
    if {[dict exists $covered $y]} {
      foreach span [dict get $covered $y] {
        lassign $span left end
        if {$left < $right && $end > $x} {
          set overlap 1
          break
        }
      }
    }
    if {$overlap} {
      lappend removed $fill
      continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setSourceType $source
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set before(fill_removed) $removed
  return $removed
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# A net is routed again when its pins changed, or when a cell on it is new,
# resized or moved. Its old wire is destroyed, so the router draws it anew
# from the updated guides.
proc reroute {} {
  global before
  set block [ord::get_db_block]
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before(nets) $name] || [dict get $before(nets) $name] ne [connections $net]} {
      lappend touched $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $before(places) $inst_name]
          || [dict get $before(places) $inst_name] ne [$inst getLocation]
          || [dict get $before(masters) $inst_name] ne [[$inst getMaster] getName]} {
        lappend touched $net
        break
      }
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Overflow stops the run here, because congestion is not allowed
  global_route -end_incremental
  detailed_route -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::results/$::eco_name.drc.rpt \
    -verbose 1
  set before(touched) [lmap net $touched {$net getName}]
  return $before(touched)
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

proc check_routing {} {
  set block [ord::get_db_block]
  drt::check_drc -output_file $::results/$::eco_name.check.rpt
  set markers [$block findMarkerCategory DRC]
  if {$markers eq "NULL"} {
    error "the rule check left no markers"
  }
  set violations [$markers getMarkerCount]
  set opens {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
      lappend opens [$net getName]
    }
  }
  puts "$::eco_name: [llength $opens] unrouted nets, $violations rule violations"
  if {[llength $opens] > 0 || $violations > 0} {
    error "routing after the change has [llength $opens] unrouted nets ([lrange $opens 0 9]) and $violations violations"
  }
}

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

# Every cell added, resized, removed or moved since the snapshot, with its
# place, and every net routed again. A moved 1.0 cell stops the run.
proc write_edits {out reused} {
  global before
  set block [ord::get_db_block]
  set added {}
  set resized {}
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[is_fill $master]} {
      continue
    }
    if {![dict exists $before(masters) $name]} {
      lappend added [format "added     %-44s %-22s %s" $name $master [place_text $inst]]
    } elseif {[dict get $before(masters) $name] ne $master} {
      lappend resized [format "resized   %-44s %-22s %s from %s" $name $master [place_text $inst] [dict get $before(masters) $name]]
    }
    if {[dict exists $before(places) $name] && [dict get $before(places) $name] ne [$inst getLocation]} {
      lassign [dict get $before(places) $name] x y
      lappend moved [format "moved     %-44s %-22s %s from (%s, %s)" $name $master [place_text $inst] [um $x] [um $y]]
    }
  }
  set removed {}
  dict for {name master} $before(masters) {
    if {[$block findInst $name] eq "NULL"} {
      lassign [dict get $before(places) $name] x y
      lappend removed [format "removed   %-44s %-22s (%s, %s)" $name $master [um $x] [um $y]]
    }
  }
  set fill {}
  foreach record $before(fill_removed) {
    lassign $record name master x y
    lappend fill [format "fill      %-44s %-22s (%s, %s)" $name $master [um $x] [um $y]]
  }

  puts $out [format "summary   %s: %d added, %d spares reused, %d resized, %d removed, %d moved, %d fill removed, %d nets rerouted" \
    $::eco_name [llength $added] [llength $reused] [llength $resized] [llength $removed] [llength $moved] \
    [llength $fill] [llength $before(touched)]]
  foreach line [concat $reused $added $resized $removed $moved $fill] {
    puts $out $line
  }
  foreach net [lsort $before(touched)] {
    puts $out [format "rerouted  %s" $net]
  }
  if {[llength $moved] > 0} {
    error "[llength $moved] cells of the start layout moved: [lrange $moved 0 4]"
  }
}

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# Functional and shift modes, each at both corners, as the sign-off times them
proc define_modes {} {
  read_sdc -mode func $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  read_sdc -mode shift $::env(SHIFT_SDC)
  foreach corner {ss ff} {
    define_scene ${corner}_shift -mode shift -liberty $::env(LIB_[string toupper $corner])
  }
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}

# Worst slacks of every scene and the electrical violators, in ps, as
# lines of the report; the result is the number of failures.
proc timing_lines {out title} {
  set failures 0
  foreach {mode scenes} {func {ss ff} shift {ss_shift ff_shift}} {
    foreach scene $scenes {
      set setup [worst_slack -max -scene $scene]
      set hold [worst_slack -min -scene $scene]
      puts $out [format "timing    %-8s %-5s %-9s setup %8.1f ps  hold %8.1f ps" $title $mode $scene $setup $hold]
      if {$setup < 0 || $hold < 0} {
        incr failures
      }
    }
  }
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  puts $out [format "timing    %-8s slew %d, capacitance %d, fanout %d violations" $title $slew $capacitance $fanout]
  return [expr {$failures + $slew + $capacitance + $fanout}]
}
