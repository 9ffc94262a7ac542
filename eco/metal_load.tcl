# ============================================================================
# metal_load.tcl: corrected database from the spliced DEF
# ============================================================================

source [file dirname [info script]]/../flow/setup.tcl

read_def $results/metal_spliced.def
set block [ord::get_db_block]

set list [open $results/metal_nets.txt]
set changed [split [string trim [read $list]] "\n"]
close $list

# ----------------------------------------------------------------------------
# Marks
# ----------------------------------------------------------------------------

set list [open $results/metal_marks.txt]
set marks 0
foreach line [split [string trim [read $list]] "\n"] {
  lassign $line mark kind name
  set object [expr {$kind eq "cell" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "$mark $kind $name is not in the layout"
  }
  switch $mark {
    dont_touch {$object setDoNotTouch 1}
    locked {$object setPlacementStatus LOCKED}
    default {error "cannot read mark '$line'"}
  }
  incr marks
}
close $list
puts "metal_load: $marks dont_touch and locked marks set again"

# ----------------------------------------------------------------------------
# Opens
# ----------------------------------------------------------------------------

proc root {node} {
  global parent
  while {$parent($node) ne $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

# Every pin, wire segment and via of a net is a node, and nodes whose
# shapes touch on one layer are joined. A net is connected when all its
# nodes end in one part.
proc net_parts {net} {
  global parent
  array unset parent
  set rects {}
  set pins {}
  foreach iterm [$net getITerms] {
    set node "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set parent($node) $node
    lappend pins $node
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rect
      lappend rects [list $node [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    set node "port [$bterm getName]"
    set parent($node) $node
    lappend pins $node
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend rects [list $node [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list [llength $pins] 0 [llength $pins]]
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set node "shape [incr count]"
    set parent($node) $node
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        lappend rects [list $node [[$box getTechLayer] getName] \
          [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      lappend rects [list $node [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  set total [llength $rects]
  for {set i 0} {$i < $total} {incr i} {
    lassign [lindex $rects $i] node layer x1 y1 x2 y2
    for {set j [expr {$i + 1}]} {$j < $total} {incr j} {
      lassign [lindex $rects $j] other other_layer u1 v1 u2 v2
      if {$layer eq $other_layer && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
        set parent([root $node]) [root $other]
      }
    }
  }
  set roots [lsort -unique [lmap node [array names parent] {root $node}]]
  return [list [llength $pins] $count [llength $roots]]
}

set out [open $results/metal_opens.txt w]
set opens {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the layout"
  }
  lassign [net_parts $net] pins shapes parts
  set state [expr {$shapes > 0 && $parts == 1 ? "connected" : "OPEN"}]
  puts $out [format "%-36s %3d pins %4d shapes %3d parts  %s" $name $pins $shapes $parts $state]
  if {$state ne "connected"} {
    lappend opens $name
  }
}
close $out

# ----------------------------------------------------------------------------
# Rule check
# ----------------------------------------------------------------------------

drt::check_drc -output_file $results/metal_drc.rpt
set markers [$block findMarkerCategory DRC]
if {$markers eq "NULL"} {
  error "the rule check left no markers"
}
set violations [$markers getMarkerCount]

puts "metal_load: [llength $changed] changed nets, [llength $opens] open, $violations rule violations"
if {[llength $opens] > 0 || $violations > 0} {
  error "the corrected layout has [llength $opens] open nets ([lrange $opens 0 9]) and $violations rule violations"
}

write_db $results/metal_corrected.odb
write_def $results/metal_corrected.def
