# ============================================================================
# slow_stage.tcl: round-and-saturate path cells downsized
# ============================================================================

foreach lib $::env(LIB_SS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
if {$::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set db [ord::get_db]

# The worst path into each round-and-saturate register. Each cell on them
# takes the weakest drive of its function in RVT, as a leakage recovery
# would.
set endpoints [get_pins -of_objects [get_cells {u_eq.y0* u_eq.y1*}] -filter "name == D"]
set swapped 0
foreach path [find_timing_paths -to $endpoints -path_delay max \
    -group_path_count [llength $endpoints] -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      continue
    }
    if {![regexp {^([A-Z0-9]+?)x[0-9p]+f?_ASAP7_75t_\w+$} $master -> function]} {
      continue
    }
    set weakest $master
    set weakest_width [[$inst getMaster] getWidth]
    foreach lib [$db getLibs] {
      foreach candidate [$lib getMasters] {
        set name [$candidate getName]
        if {[regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_R\$" $name] && [$candidate getWidth] <= $weakest_width} {
          set weakest $name
          set weakest_width [$candidate getWidth]
        }
      }
    }
    if {$weakest ne $master} {
      puts "$master -> $weakest ([$inst getName])"
      $inst swapMaster [$db findMaster $weakest]
      incr swapped
    }
  }
}
puts "$swapped cells downsized"
write_db $::env(STAGE_DB)
