# ============================================================================
# spares.tcl: spare-cell groups by region of the data flow
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Each region is found from the placed registers of its units. Register
# copies sit at their loads, far from the unit, so they are left out.
set regions {
  equalizer      {u_adc_in.* u_eq.* u_tr.*}
  branch_metrics {u_bmu.*}
  detector       {u_acs.*}
  path_memory    {u_pm.*}
  descrambler    {u_descr.*}
  axi            {u_axi.* u_csr.*}
}

proc region_registers {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match *_clone* $name]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        lappend found [list $x $y]
        break
      }
    }
  }
  return [lsort -integer -index 0 $found]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Inputs of NAND2 and AOI21 spares go to the group's TIEHI and all others
# to its TIELO, so both levels are at hand for a change that needs one.
proc tie_level {master} {
  if {[string match NAND* $master] || [string match AOI* $master]} {
    return high
  }
  return low
}

proc add_spare {name master_name x y nets} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name for $name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    $iterm connect [dict get $nets [tie_level $master_name]]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

lassign $::env(SPARE_TIES) tie_high tie_low
set spare_count 0
set spare_area 0.0
set dbu [$block getDbUnitsPerMicron]

foreach {region groups} $::env(SPARE_GROUPS) {
  set registers [region_registers [dict get $regions $region]]
  if {[llength $registers] == 0} {
    error "no placed registers in region $region"
  }
  puts [format "%-16s %5d registers, %2d groups" $region [llength $registers] $groups]

  for {set group 0} {$group < $groups} {incr group} {
    set prefix spare_${region}_$group
    set anchor [lindex $registers [expr {int(($group + 0.5) * [llength $registers] / $groups)}]]
    lassign $anchor x y

    # Tie cells first, each driving its own net
    set nets [dict create]
    set cells {}
    foreach {level master_name pin} [list high $tie_high H low $tie_low L] {
      set tie [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_tie_$level]
      set net [odb::dbNet_create $block ${prefix}_$level]
      [$tie findITerm $pin] connect $net
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      dict set nets $level $net
      lappend cells $tie
    }

    foreach {master_name count} $::env(SPARE_LOGIC) {
      set kind [string tolower [lindex [split $master_name _] 0]]
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [add_spare ${prefix}_${kind}_$index $master_name $x $y $nets]
      }
    }

    # The repair steps leave dont_touch cells alone. Flops stay free of it,
    # because the tree builder stops on a dont_touch flop.
    foreach inst $cells {
      $inst setDoNotTouch 1
    }

    foreach {master_name count} $::env(SPARE_FLOPS) {
      set kind [string tolower [lindex [split $master_name _] 0]]
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [add_spare ${prefix}_${kind}_$index $master_name $x $y $nets]
      }
    }

    foreach inst $cells {
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr spare_count
    }
    puts [format "%-24s %3d cells at (%.1f, %.1f)" $prefix [llength $cells] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

puts [format "spare cells: %d, %.2f um2" $spare_count $spare_area]

# ----------------------------------------------------------------------------
# Supplies and legalization
# ----------------------------------------------------------------------------

global_connect
detailed_placement
check_placement
