# ============================================================================
# layout.tcl: gate-level change applied to the routed 1.0 block
# ============================================================================

set corners {ss ff}
set here [file dirname [info script]]
source $here/../flow/setup.tcl
source $here/incremental.tcl
set eco_name eco_layout
set ::clock_tree_built 1

read_db $::env(ECO_BASE_DB)
read_sdc $::env(FUNC_SDC)
apply_layer_settings

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CHANGES)

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the layout"
  }
  return $net
}

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the layout"
  }
  return $inst
}

proc rewire {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm disconnect
  $iterm connect [net_named $net_name]
}

snapshot

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is already in the layout"
  }
  odb::dbNet_create $block $name
}

# Spares are dont_touch, which bars rewiring, so the mark is lifted for the
# edit and set again after it.
set reused {}
foreach spare $eco_spares {
  lassign $spare name source serves pins
  set inst [inst_named $name]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    rewire $inst $pin $net
  }
  $inst setDoNotTouch 1
  lappend reused [format "reused    %-44s %-22s %s for %s (%s)" $name [[$inst getMaster] getName] [place_text $inst] $source $serves]
}

foreach cell $eco_cells {
  lassign $cell name master_name x y pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "cell $name is already in the layout"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    rewire $inst $pin $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach rewire $eco_rewires {
  lassign $rewire name pin net
  set inst [inst_named $name]
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  rewire $inst $pin $net
  $inst setDoNotTouch $dont_touch
}

# Dead gates go with every net that is left without a pin
foreach name $eco_removed {
  set inst [inst_named $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
global_connect

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

legalize
reroute
refill
check_routing

set out [open $results/$eco_name.txt w]
write_edits $out $reused
close $out

write_db $results/$eco_name.odb
write_def $results/$eco_name.def
