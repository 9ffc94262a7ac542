# ============================================================================
# regions.tcl: later cells of a unit join its region
# ============================================================================

# Register copies of a unit (by name) and buffers whose every net joins only
# the unit's cells or its bus ports are added to the unit's region, so that
# the next legalization places them inside it with the rest of the unit.
proc join_regions {} {
  set block [ord::get_db_block]
  foreach {name pattern bus density} $::env(UNIT_REGIONS) {
    set group [$block findGroup $name]
    if {$group eq "NULL"} {
      error "no group $name"
    }
    set joined 0
    set changed 1
    while {$changed} {
      set changed 0
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]
            || [string match spare_* [$inst getName]]} {
          continue
        }
        set inside [string match $pattern [$inst getName]]
        if {!$inside && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set inside 1
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal] || $net eq "NULL"} {
              continue
            }
            foreach bterm [$net getBTerms] {
              if {![string match "$bus\\\[*" [$bterm getName]]} {
                set inside 0
              }
            }
            foreach other [$net getITerms] {
              set cell [$other getInst]
              if {$cell ne $inst && [$cell getGroup] ne $group} {
                set inside 0
              }
            }
          }
        }
        if {$inside} {
          $group addInst $inst
          incr joined
          set changed 1
        }
      }
    }
    puts "region $name: $joined cells joined, [llength [$group getInsts]] in all"
  }
}
