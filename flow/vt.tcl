# ============================================================================
# vt.tcl: faster threshold voltages on the paths that need them
# ============================================================================
#
# vt_speed_up reads the loaded timing, finds the paths whose setup slack is
# below VT_TARGET (ps), and moves cells of each such path to the next faster
# flavour named in VT_STEPS ("R:L L:SL" takes RVT to LVT and LVT to SLVT).
#
# - A path takes the first step that one of its cells can take, so a path
#   gets SLVT only once it has no RVT cell left.
# - Within a step, the cells with the longest delay on the path go first,
#   until their estimated gain (VT_GAIN of a cell's delay) covers what the
#   path misses of the target. A path that needs little gets few cells.
# - Cells of the clock network, macros and dont_touch cells (the spares)
#   never change. The launching register counts with its clock-to-output.
# - SLVT stops at VT_SLVT_CAP percent of the logic cells.
# - Timing is read again after each round; at most VT_ROUNDS rounds.
#
# A cell keeps its footprint and pins in every flavour, so a swap moves
# nothing and needs no new wire. With VT_STEPS empty nothing happens.

proc vt_flavour {master} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

proc vt_logic_cells {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[lindex [vt_flavour [$master getName]] 1] eq "SL"} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# Cells of a path with the delay that each adds, startpoint register first
proc vt_path_cells {path} {
  set cells {}
  set previous {}
  set first 1
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin is_port]} {
      set previous $arrival
      set first 0
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {$first} {
      # The startpoint register: its clock-to-output from the clock pin
      set clock_pins [get_pins -quiet -of_objects $inst -filter "is_register_clock"]
      if {[llength $clock_pins] == 1} {
        lappend cells [list [get_full_name $inst] [expr {$arrival - [get_property $clock_pins arrival_max_rise]}]]
      }
      set first 0
    } elseif {[get_property $pin direction] eq "output"} {
      lappend cells [list [get_full_name $inst] [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  return $cells
}

proc vt_speed_up {stage} {
  if {![info exists ::env(VT_STEPS)] || [string trim $::env(VT_STEPS)] eq ""} {
    return
  }
  set block [ord::get_db_block]
  set target $::env(VT_TARGET)
  set gain $::env(VT_GAIN)
  set steps [lmap step $::env(VT_STEPS) {split $step :}]
  lassign [vt_logic_cells] cells slvt
  set cap [expr {int($::env(VT_SLVT_CAP) / 100.0 * $cells)}]
  puts [format "vt %s: %d logic cells, %d SLVT, cap %d, target %s ps" $stage $cells $slvt $cap $target]

  for {set round 1} {$round <= $::env(VT_ROUNDS)} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max $target -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "vt $stage round $round: no path below the target"
      break
    }
    set worst [get_property [lindex $paths 0] slack]
    set done [dict create]
    set count [dict create]
    foreach path $paths {
      set need [expr {$target - [get_property $path slack]}]
      set path_cells [lsort -real -decreasing -index 1 [vt_path_cells $path]]
      foreach step $steps {
        lassign $step from to
        set chosen {}
        set sum 0.0
        foreach cell $path_cells {
          lassign $cell name delay
          if {$sum >= $need} {
            break
          }
          if {[dict exists $done $name]} {
            continue
          }
          set inst [$block findInst $name]
          if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst isBlock]} {
            continue
          }
          set master [[$inst getMaster] getName]
          lassign [vt_flavour $master] base flavour
          if {$flavour ne $from} {
            continue
          }
          if {[llength [get_lib_cells -quiet */${base}_ASAP7_75t_$to]] == 0} {
            continue
          }
          lappend chosen [list $name ${base}_ASAP7_75t_$to]
          set sum [expr {$sum + $gain * $delay}]
        }
        if {[llength $chosen] == 0} {
          continue
        }
        foreach pick $chosen {
          lassign $pick name lib_cell
          if {$to eq "SL"} {
            if {$slvt >= $cap} {
              break
            }
            incr slvt
          }
          replace_cell $name $lib_cell
          dict set done $name 1
          dict incr count "$from:$to"
        }
        break
      }
    }
    set summary [lmap {step n} $count {format "%s %d" $step $n}]
    puts [format "vt %s round %d: %d paths below %s ps, worst %.1f ps, swapped %s, SLVT %d" \
      $stage $round [llength $paths] $target $worst [join $summary ", "] $slvt]
    if {[dict size $count] == 0} {
      break
    }
  }
  puts [format "vt %s: worst setup slack %.1f ps, %d SLVT cells (%.1f%%)" $stage \
    [worst_slack -max] $slvt [expr {100.0 * $slvt / $cells}]]
}
