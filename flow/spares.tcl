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
        lappend found [list $x $y $inst]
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

# A region may hold more of some cells than every group has (SPARE_EXTRA,
# triples of region, cell and count)
proc group_cells {base region flops} {
  set cells [dict create]
  foreach {master_name count} $base {
    dict incr cells $master_name $count
  }
  foreach {extra_region master_name count} $::env(SPARE_EXTRA) {
    if {$extra_region eq $region && [string match SDFH* $master_name] == $flops} {
      dict incr cells $master_name $count
    }
  }
  return $cells
}

lassign $::env(SPARE_TIES) tie_high tie_low
set spare_count 0
set spare_area 0.0
set dbu [$block getDbUnitsPerMicron]

# Spare flops are made before the scan chains are stitched (spare_stage
# flops), so that they shift in a chain like every other flop, and the
# logic spares after repair (spare_stage logic). A group keeps the anchor
# that its flops were placed at.
if {![info exists spare_stage]} {
  set spare_stage logic
}

foreach {region groups} $::env(SPARE_GROUPS) {
  set registers [region_registers [dict get $regions $region]]
  if {[llength $registers] == 0} {
    error "no placed registers in region $region"
  }
  puts [format "%-16s %5d registers, %2d groups" $region [llength $registers] $groups]

  for {set group 0} {$group < $groups} {incr group} {
    set prefix spare_${region}_$group
    set anchor [lindex $registers [expr {int(($group + 0.5) * [llength $registers] / $groups)}]]
    if {[info exists ::spare_anchors($prefix)]} {
      set anchor $::spare_anchors($prefix)
    }
    set ::spare_anchors($prefix) $anchor
    lassign $anchor x y register

    # Tie cells first, each driving its own net
    set nets [dict create]
    set cells {}
    foreach {level master_name pin} [list high $tie_high H low $tie_low L] {
      set tie [$block findInst ${prefix}_tie_$level]
      if {$tie ne "NULL"} {
        dict set nets $level [[$tie findITerm $pin] getNet]
        continue
      }
      if {$spare_stage eq "flops" && $level eq "high"} {
        continue
      }
      set tie [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_tie_$level]
      set net [odb::dbNet_create $block ${prefix}_$level]
      [$tie findITerm $pin] connect $net
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      dict set nets $level $net
      lappend cells $tie
    }

    # A spare flop takes the root clock of the group's registers, so the
    # tree builder gives it a leaf, and scan_en, so it shifts in its chain.
    # D is tied low, and QN drives only the next link of the chain.
    if {$spare_stage eq "flops"} {
      set clock [[$block findBTerm [clock_source [$register findITerm CLK]]] getNet]
      set scan_enable [[$block findBTerm scan_en] getNet]
      foreach {master_name count} [group_cells $::env(SPARE_FLOPS) $region 1] {
        set kind [string tolower [lindex [split $master_name _] 0]]
        for {set index 0} {$index < $count} {incr index} {
          set master [$db findMaster $master_name]
          if {$master eq "NULL"} {
            error "no cell $master_name for ${prefix}_${kind}_$index"
          }
          set flop [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
          [$flop findITerm D] connect [dict get $nets low]
          [$flop findITerm SE] connect $scan_enable
          [$flop findITerm CLK] connect $clock
          $flop setLocation $x $y
          $flop setPlacementStatus PLACED
          lappend cells $flop
        }
      }
      foreach inst $cells {
        set master [$inst getMaster]
        if {![string match SDFH* [$master getName]]} {
          $inst setDoNotTouch 1
        }
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr spare_count
      }
      puts [format "%-24s %3d cells at (%.1f, %.1f), clocked from %s" $prefix [llength $cells] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$clock getName]]
      continue
    }

    foreach {master_name count} [group_cells $::env(SPARE_LOGIC) $region 0] {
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

if {$spare_stage eq "logic"} {
  global_connect
  detailed_placement
  check_placement
}

# With SPARE_KEEP the spares are fixed where they were legalized, so that no
# later legalization moves them
if {$spare_stage eq "logic" && $::env(SPARE_KEEP)} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}
