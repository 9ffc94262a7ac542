# ============================================================================
# eco.tcl: timing and electrical repair on the routed block
# ============================================================================

set corners {ss ff}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 6_route

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Modes and parasitics
# ----------------------------------------------------------------------------

# The first named mode takes the place of the default one, so the
# functional constraints are read again under their own name.
read_sdc -mode func $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $corners {
  define_scene ${corner}_shift -mode shift -liberty $::env(LIB_[string toupper $corner])
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

read_spef $results/6_route_rcx.spef

proc report_scenes {title} {
  puts "$title"
  foreach {mode scenes} {func {ss ff} shift {ss_shift ff_shift}} {
    foreach scene $scenes {
      puts [format "  %-5s %-9s setup %7.1f ps  hold %7.1f ps" $mode $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

report_scenes "before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Fill is taken out to give repair room, and put back after routing
remove_fillers
global_route -start_incremental

# The cells and their connections before repair, to find what it changed
proc connections {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

set masters [dict create]
set places [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
  dict set status [$inst getName] [$inst getPlacementStatus]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [connections $net]
  }
}

repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
source [file dirname [info script]]/vt.tcl
vt_speed_up eco

# Paths between the clocks may be held to their own margins (triples of
# launch clock, capture clock and margin), which set the axi_clk window of
# the integration notes. The extra margin is hold uncertainty while repair
# runs.
foreach {launch capture margin} $::env(ECO_CROSSING_HOLD) {
  set_clock_uncertainty -hold [expr {8 + $margin - $::env(ECO_HOLD_MARGIN)}] \
    -from [get_clocks $launch] -to [get_clocks $capture]
}
# The SRAM inputs may be held to a margin of their own (ECO_SRAM_HOLD_MARGIN),
# as hold uncertainty at the SRAM clock pins while repair runs
if {$::env(ECO_SRAM_HOLD_MARGIN) ne ""} {
  set sram_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sram_clock_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
    }
  }
  set_clock_uncertainty -hold [expr {8 + $::env(ECO_SRAM_HOLD_MARGIN) - $::env(ECO_HOLD_MARGIN)}] $sram_clock_pins
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
foreach {launch capture margin} $::env(ECO_CROSSING_HOLD) {
  set_clock_uncertainty -hold 8 -from [get_clocks $launch] -to [get_clocks $capture]
}
if {$::env(ECO_SRAM_HOLD_MARGIN) ne ""} {
  set_clock_uncertainty -hold 8 $sram_clock_pins
}
source [file dirname [info script]]/regions.tcl
join_regions

# Only new and resized cells are legalized. Every other cell is locked
# where it is, so that its wires stay valid.
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $name
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
set removed [lmap name [dict keys $masters] {
  if {[$block findInst $name] ne "NULL"} continue
  set name
}]
detailed_placement
foreach name [dict keys $status] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [dict get $status $name]
  }
}

set moved {}
foreach name $resized {
  if {[dict get $places $name] ne [[$block findInst $name] getLocation]} {
    lappend moved $name
  }
}

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

# A net is routed again when its pins changed, or when a cell on it was
# added, resized or moved. Its old wire is destroyed, so the router draws
# it anew from the updated guides.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [connections $net]} {
    lappend touched $net
  }
}
foreach name [concat $added $resized] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Overflow stops the stage here, because congestion is not allowed.
# The router can also stop on a pin that it finds no access to, on a net
# that repair did not touch. Destroy that net's wire as well and run the
# stage again.
global_route -end_incremental
detailed_route -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $results/7_eco_drc.rpt \
  -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed,\
  [llength $moved] moved, [llength $touched] nets rerouted"
if {[llength $added] + [llength $resized] + [llength $removed] + [llength $touched] == 0} {
  puts "eco: no change"
}
foreach name $added {
  puts "eco: added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name $resized {
  puts "eco: resized $name [dict get $masters $name] to [[[$block findInst $name] getMaster] getName]"
}
foreach name $removed {
  puts "eco: removed $name [dict get $masters $name]"
}

# ----------------------------------------------------------------------------
# Opens, shorts and spares
# ----------------------------------------------------------------------------

drt::check_drc -output_file $results/7_eco_check.rpt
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
puts "eco: [llength $opens] unrouted nets, $violations rule violations"
if {[llength $opens] > 0 || $violations > 0} {
  error "routing after the change has [llength $opens] unrouted nets ([lrange $opens 0 9]) and $violations violations"
}

set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
}
puts "eco: $spares spare cells"

# ----------------------------------------------------------------------------
# Timing on the extracted wires
# ----------------------------------------------------------------------------

# Without a change the wires are those of 6_route, and OpenROAD's
# extraction of them still holds. After a change the stage ends here, and
# the flow extracts the new wires and times them (eco_timing.tcl).
save_stage 7_eco
if {[llength $added] + [llength $resized] + [llength $removed] + [llength $touched] > 0} {
  file delete -force $results/7_eco.spef
  puts "eco: timing after repair follows on the new extraction"
} else {
  file copy -force $results/6_route_rcx.spef $results/7_eco.spef
  read_spef $results/7_eco.spef
  report_scenes "after repair"
  report_design_area
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $results/7_eco_paths.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $results/7_eco_paths.rpt
}
