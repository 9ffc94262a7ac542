# ============================================================================
# metal_route.tcl: routing of the changed nets alone
# ============================================================================

source [file dirname [info script]]/../flow/setup.tcl

read_def $results/metal_patched.def
set block [ord::get_db_block]

set list [open $results/metal_nets.txt]
set changed [split [string trim [read $list]] "\n"]
close $list

if {[llength $::env(METAL_LAYERS)] != 2} {
  error "METAL_LAYERS gives no bottom and top routing layer"
}
lassign $::env(METAL_LAYERS) bottom top

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

# The router rips up and moves any regular wire near its work, also FIXED
# ones and those of dont_touch nets. Every net that the correction leaves
# alone is therefore made special here, with each segment, patch and via of
# its wire copied into a special wire, so that the router sees it only as
# an obstruction. Only the changed nets' wiring is taken from the DEF that
# this session writes, and its database is never saved.
proc hold_net {net} {
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set held 0
set shapes 0
set found {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getName] in $changed} {
    lappend found [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  incr shapes [hold_net $net]
  incr held
}
if {[llength $found] != [llength $changed]} {
  error "the layout lacks changed nets: [lmap name $changed {if {$name in $found} continue; set name}]"
}
puts "metal_route: $held nets held with $shapes shapes, [llength $changed] nets to route"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $bottom-$top

# Overflow stops the run here
global_route -congestion_report_file $results/metal_congestion.rpt -verbose

detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $results/metal_route_drc.rpt \
  -verbose 1

foreach name $changed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "net $name was not routed"
  }
}

write_def $results/metal_route.def
