# ============================================================================
# views.tcl: abstract of the routed block
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_db $results/7_eco.odb

set block [ord::get_db_block]
set views $::env(VIEWS_DIR)
set work  $::env(VIEWS_WORK)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole outline, because
# the signal wiring fills M1 to M7 and the top must not route through it.
set blocked $work/rcd_blocked.lef
write_abstract_lef -bloat_occupied_layers $blocked

# ----------------------------------------------------------------------------
# Pin openings
# ----------------------------------------------------------------------------

# The whole-outline obstructions also cover the pins, and a router above then
# finds no access point on them. Each pin shape, grown by its layer's
# spacing, is cut out of the obstruction on its layer.
set die [$block getDieArea]
set openings [dict create]
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      if {$space == 0} {
        set space [expr {[$layer getPitch] - [$layer getWidth]}]
      }
      dict lappend openings [$layer getName] [list \
        [expr {max([$box xMin] - $space, [$die xMin])}] \
        [expr {max([$box yMin] - $space, [$die yMin])}] \
        [expr {min([$box xMax] + $space, [$die xMax])}] \
        [expr {min([$box yMax] + $space, [$die yMax])}]]
    }
  }
}

# Rectangles of the die outside the openings, in horizontal slabs
proc outside_openings {die openings} {
  set edges [list [$die yMin] [$die yMax]]
  foreach box $openings {
    lappend edges [lindex $box 1] [lindex $box 3]
  }
  set edges [lsort -integer -unique $edges]

  set rects {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set spans {}
    foreach box $openings {
      lassign $box x0 y0 x1 y1
      if {$y0 <= $bottom && $y1 >= $top} {
        lappend spans [list $x0 $x1]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend rects [list $x $bottom $x0 $top]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
      lappend rects [list $x $bottom [$die xMax] $top]
    }
  }
  return $rects
}

set dbu [$block getDbUnitsPerMicron]
set source [open $blocked]
set target [open $views/rcd.lef w]
set in_obstruction 0
set layer ""
foreach line [split [string trimright [read $source] \n] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$in_obstruction && [dict exists $openings $layer] && [regexp {^(\s*)RECT\s} $line -> indent]} {
    foreach rect [outside_openings $die [dict get $openings $layer]] {
      puts $target "$indent[join [concat RECT [lmap value $rect {expr {double($value) / $dbu}}] \;]]"
    }
    continue
  }
  puts $target $line
}
close $source
close $target
