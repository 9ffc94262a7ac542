# ============================================================================
# floorplan.tcl: outline, SRAM cluster, taps and port pins
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design rcd
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Areas from the synthesized netlist
# ----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
set macros {}
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # Registers and clock gates keep their unit's name, the rest of the logic
  # is flat, so their area stands for the size of each unit.
  set name [$inst getName]
  if {[string match u_* $name]} {
    set unit [lindex [split $name .] 0]
    if {![dict exists $unit_area $unit]} {
      dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
  }
}
puts [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
dict for {unit area} $unit_area {
  puts [format "  %-12s %9.1f um2 named" $unit $area]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is ASPECT times as wide as it is tall, with the core inside it at
# the same margin on every side. The core height is rounded up to whole
# rows, so the starting utilization is at most the target.
set site {}
foreach lib [[ord::get_db] getLibs] {
  if {$site eq "" || $site eq "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin [expr {ceil($::env(CORE_MARGIN) / $row_height - 1e-6) * $row_height}]
set aspect $::env(DIE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]

# (aspect * (h + 2m) - 2m) * h = core_area
set a $aspect
set b [expr {2.0 * $margin * ($aspect - 1)}]
set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $a * $core_area)) / (2.0 * $a)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# From RTL freeze the outline is fixed. The derived height must then agree
# with it, so that a netlist that grew or shrank shows here.
if {$::env(DIE_HEIGHT) ne ""} {
  set frozen_core [expr {$::env(DIE_HEIGHT) - 2 * $margin}]
  if {abs($frozen_core - $core_height) > 1e-3} {
    puts [format "note: the synthesized area gives a core %.3f um tall, the frozen outline %.3f um" \
      $core_height $frozen_core]
  }
  set core_height $frozen_core
}
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$aspect * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]

puts [format "die %.3f x %.3f um, core %.3f x %.3f um, start utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
apply_layer_settings

# ----------------------------------------------------------------------------
# SRAM cluster
# ----------------------------------------------------------------------------

# The channel lies where the data flow reaches the path memory: its centre
# divides the core width in the ratio of the logic area upstream of the
# path memory (with half of the path memory) to the rest.
set upstream 0.0
foreach unit {u_adc_in u_eq u_tr u_bmu u_acs} {
  if {[dict exists $unit_area $unit]} {
    set upstream [expr {$upstream + [dict get $unit_area $unit]}]
  }
}
if {[dict exists $unit_area u_pm]} {
  set upstream [expr {$upstream + [dict get $unit_area u_pm] / 2.0}]
}
set named 0.0
dict for {unit area} $unit_area {
  set named [expr {$named + $area}]
}
set channel_x [expr {$margin + $core_width * $upstream / $named}]

set halo $::env(MACRO_HALO)
set spacing $::env(MACRO_SPACING)
set channel $::env(MACRO_CHANNEL)
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]

# Macro x stays on the site grid and y on the M4 track grid, where the pins
# lie, so the two columns keep their pins on tracks.
set m4_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_pitch [expr {([lindex $m4_grid 1] - [lindex $m4_grid 0]) / double($dbu)}]
proc snap {value step} {
  expr {round($value / $step) * $step}
}

set west_x [snap [expr {$channel_x - $channel / 2.0 - $macro_width}] $site_width]
set east_x [expr {$west_x + $macro_width + ceil($channel / $site_width - 1e-6) * $site_width}]
set cluster_height [expr {2 * $macro_height + $spacing}]
set lower_y [snap [expr {$margin + ($core_height - $cluster_height) / 2.0}] $m4_pitch]

# A core too low for rows both above and below the cluster and its halos
# takes the cluster on its lower edge (MACRO_CLUSTER = low), so that the rows
# left run unbroken above it
if {$::env(MACRO_CLUSTER) eq "low"} {
  set lower_y [expr {ceil($margin / $m4_pitch - 1e-6) * $m4_pitch}]
}
set upper_y [expr {$lower_y + $macro_height + $spacing}]

# Banks in name order: 0 and 1 in the west column, 2 and 3 in the east,
# the west column mirrored so that every pin faces the channel.
set macros [lsort -dictionary -command {apply {{a b} {
  string compare -nocase [$a getName] [$b getName]
}}} $macros]
set places [list \
  [list $west_x $lower_y MY] \
  [list $west_x $upper_y MY] \
  [list $east_x $lower_y R0] \
  [list $east_x $upper_y R0]]
foreach inst $macros place $places {
  lassign $place x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "  %-40s %8.3f %8.3f %s" [$inst getName] $x $y $orient]
}

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------

# Rows are cut a halo away from every macro, which is the keep-out. The tap
# cell also ends every row, so short rows beside the cluster keep their taps.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo \
  -halo_width_y $halo

set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  set h [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $h, [$core xMin])}] [expr {max([$box yMin] - $h, [$core yMin])}] \
    [expr {min([$box xMax] + $h, [$core xMax])}] [expr {min([$box yMax] + $h, [$core yMax])}]
}

# ----------------------------------------------------------------------------
# Port pins
# ----------------------------------------------------------------------------

# The front end abuts the west edge and the formatter and AXI lie east.
# No pin may sit on the long edges, which face the neighbouring blocks.
set west_buses {clk rst_n adc_valid adc_data0 adc_data1 phase_code scan_en scan_in}
set east_buses {nrz_valid nrz_data axi_clk axi_rst_n
  s_axi_awaddr s_axi_awvalid s_axi_awready
  s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
  s_axi_bresp s_axi_bvalid s_axi_bready
  s_axi_araddr s_axi_arvalid s_axi_arready
  s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready scan_out}

proc bus_bits {bus} {
  set bits [lsort -unique -dictionary [lmap port [get_ports -quiet [list $bus $bus\[*\]]] {get_name $port}]]
  if {[llength $bits] == 0} {
    error "no port matches $bus"
  }
  return $bits
}

foreach {edge buses} [list left $west_buses right $east_buses] {
  set names {}
  foreach bus $buses {
    set bits [bus_bits $bus]
    lappend names {*}$bits
    if {[llength $bits] > 1} {
      set_io_pin_constraint -group -order -pin_names $bits
    }
  }
  set_io_pin_constraint -region $edge:* -pin_names $names
}

# A layout that must drop into the place of an earlier one takes that
# layout's pin shapes (PIN_PLACEMENT), since the placer's choice follows the
# netlist
if {$::env(PIN_PLACEMENT) ne ""} {
  set pin_file [open $::env(PIN_PLACEMENT)]
  set placed 0
  foreach line [split [read $pin_file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no port $name for its pin"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    $bpin setPlacementStatus PLACED
    incr placed
  }
  close $pin_file
  set signals [llength [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
  }]]
  if {$placed != $signals} {
    error "$::env(PIN_PLACEMENT) places $placed pins, the block has $signals signal ports"
  }
} else {
  place_pins -hor_layers $::env(PIN_LAYERS) -ver_layers M5 \
    -exclude top:* -exclude bottom:* \
    -corner_avoidance 2
}

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------

# A unit may be held beside the port bus it drives (UNIT_REGIONS: region
# name, register pattern, bus and density). Its cells are its registers and
# the logic that feeds only them or the bus. The region takes the core edge
# nearest the bus and half the core height centred on it, and is as wide as
# the cells need at the given density.
proc unit_cells {pattern bus} {
  set block [ord::get_db_block]
  set members [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      dict set members [$inst getName] $inst
      lappend queue $inst
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match "$bus\\\[*" [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      set driver [[$bterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        lappend queue [$driver getInst]
      }
    }
  }

  # Fan-in cones back to the next register or port
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    dict set members [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isSequential] || [$master isBlock] || [dict exists $members [$source getName]]} {
        continue
      }
      lappend queue $source
    }
  }

  # Logic shared with other units stays free
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $members {
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        set outside [expr {[llength [$net getBTerms]] > 0 && ![string match "$bus\\\[*" [[lindex [$net getBTerms] 0] getName]]}]
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
            set outside 1
          }
        }
        if {$outside} {
          dict unset members $name
          set changed 1
          break
        }
      }
    }
  }
  return [dict values $members]
}

set core [$block getCoreArea]
set row_height_dbu [expr {round($row_height * $dbu)}]
foreach {name pattern bus density} $::env(UNIT_REGIONS) {
  set cells [unit_cells $pattern $bus]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  set sum_x 0.0
  set sum_y 0.0
  set pins 0
  foreach bterm [$block getBTerms] {
    if {![string match "$bus\\\[*" [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr pins
    }
  }
  if {[llength $cells] == 0 || $pins == 0} {
    error "region $name: [llength $cells] cells match $pattern, $pins pins match $bus"
  }
  set pin_x [expr {$sum_x / $pins}]
  set pin_y [expr {$sum_y / $pins}]

  set rows [expr {int(ceil(([$core dy] / 2.0) / $row_height_dbu))}]
  set height [expr {$rows * $row_height_dbu}]
  set y_low [expr {[$core yMin] + round(($pin_y - [$core yMin] - $height / 2.0) / $row_height_dbu) * $row_height_dbu}]
  set y_low [expr {max([$core yMin], min($y_low, [$core yMax] - $height))}]
  set width [expr {round($area / $density * $dbu * $dbu / $height)}]
  if {$pin_x < [$core xMin] + [$core dx] / 2} {
    set x_low [$core xMin]
  } else {
    set x_low [expr {[$core xMax] - $width}]
  }

  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x_low $y_low [expr {$x_low + $width}] [expr {$y_low + $height}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "region %s: %d cells, %.1f um2, box (%.2f %.2f) (%.2f %.2f), pins at (%.2f %.2f)" $name \
    [llength $cells] $area [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}] \
    [expr {($x_low + $width) / double($dbu)}] [expr {($y_low + $height) / double($dbu)}] \
    [expr {$pin_x / $dbu}] [expr {$pin_y / $dbu}]]
}

save_stage 1_floorplan
