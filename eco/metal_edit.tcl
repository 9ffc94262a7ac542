# ============================================================================
# metal_edit.tcl: spare-cell map applied to the routed grade
# ============================================================================

source [file dirname [info script]]/../flow/setup.tcl

read_db $::env(METAL_BASE_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

# One connection a line. Setting lines are read by the make rules, and
# register and endpoint lines name registers for the timing tables.
set rows {}
set registers {}
set endpoints {}
set map [open $::env(METAL_MAP)]
set number 0
foreach line [split [read $map] "\n"] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[catch {llength $line} count]} {
    error "map line $number: cannot read '$line'"
  }
  set kind [lindex $line 0]
  if {$kind eq "setting"} {
    continue
  }
  if {$kind eq "register" && $count == 3} {
    lappend registers [list $number {*}[lrange $line 1 end]]
    continue
  }
  if {$kind eq "endpoint" && $count == 2} {
    lappend endpoints [list $number [lindex $line 1]]
    continue
  }
  if {$kind ni {spare cut} || $count != 4} {
    error "map line $number: cannot read '$line'"
  }
  lappend rows [list $number {*}$line]
}
close $map
if {[llength $rows] == 0} {
  error "the map holds no connection"
}

# ----------------------------------------------------------------------------
# Look-up
# ----------------------------------------------------------------------------

proc find_pin {cell pin where} {
  set inst [[ord::get_db_block] findInst $cell]
  if {$inst eq "NULL"} {
    error "$where: no cell $cell in the layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$where: $cell has no pin $pin"
  }
  return $iterm
}

proc net_text {net} {
  expr {$net eq "NULL" ? "(open)" : [$net getName]}
}

# Every cell, pin and net is found before the first edit, so a wrong line
# stops the run with the layout untouched.
set resolved {}
set new_nets {}
set taken [dict create]
foreach row $rows {
  lassign $row number kind cell pin target
  set where "map line $number"
  set iterm [find_pin $cell $pin $where]
  set direction [[$iterm getMTerm] getIoType]
  set old [$iterm getNet]
  if {[dict exists $taken $cell/$pin]} {
    error "$where: $cell/$pin is already given on map line [dict get $taken $cell/$pin]"
  }
  dict set taken $cell/$pin $number

  set group ""
  regexp {^(spare_[a-z_]+?_[0-9]+)_[a-z0-9]+_[0-9]+$} $cell -> group
  if {$kind eq "spare" && $group eq ""} {
    error "$where: $cell is not a spare cell"
  }
  if {$kind eq "cut" && $group ne ""} {
    error "$where: $cell is a spare cell, which takes 'spare' lines"
  }

  if {[string match new:* $target]} {
    set name [string range $target 4 end]
    if {[$block findNet $name] ne "NULL"} {
      error "$where: new net $name is already in the layout"
    }
    if {$name ni $new_nets} {
      lappend new_nets $name
    }
    set net $name
  } elseif {[string match pin:* $target]} {
    set source [string range $target 4 end]
    set split [string last / $source]
    set source_cell [string range $source 0 [expr {$split - 1}]]
    set source_pin [string range $source [expr {$split + 1}] end]
    set source_net [[find_pin $source_cell $source_pin $where] getNet]
    if {$source_net eq "NULL" || [$source_net getSigType] in {POWER GROUND}} {
      error "$where: $source is on no signal net"
    }
    set net [$source_net getName]
  } elseif {$target in {high low} && $kind eq "spare"} {
    set net ${group}_$target
    if {[$block findNet $net] eq "NULL"} {
      error "$where: no tie net $net"
    }
  } else {
    error "$where: cannot resolve $target for $cell/$pin"
  }

  # A spare input must still be on a tie net of its own group, and a spare
  # output must be open. A cut moves a grade cell's output to a new net.
  if {$kind eq "spare" && $direction eq "INPUT"} {
    if {[net_text $old] ni [list ${group}_high ${group}_low]} {
      error "$where: $cell/$pin is on [net_text $old], not on a tie net of $group"
    }
  } elseif {$kind eq "spare" && $direction eq "OUTPUT"} {
    if {$old ne "NULL"} {
      error "$where: spare output $cell/$pin is not open, it drives [net_text $old]"
    }
  } elseif {$kind eq "cut"} {
    if {$direction ne "OUTPUT" || ![string match new:* $target]} {
      error "$where: a cut moves an output to a new net"
    }
    if {$old eq "NULL"} {
      error "$where: $cell/$pin is open, there is nothing to cut"
    }
  } else {
    error "$where: $cell/$pin is neither an input nor an output"
  }
  if {[net_text $old] eq $net} {
    error "$where: $cell/$pin is already on $net"
  }
  lappend resolved [list $number $kind $iterm $cell $pin [net_text $old] $net]
}

foreach register $registers {
  lassign $register number cell name
  find_pin $cell QN "map line $number"
  if {![regexp {^spare_[a-z_]+?_[0-9]+_sdfhx[0-9]+_[0-9]+$} $cell] || ![dict exists $taken $cell/D]} {
    error "map line $number: $cell is no spare flop of the map"
  }
}

# An endpoint is a register by its cell name or by its RTL name, which
# synthesis extends with '$' and the register's kind
set cell_names [lmap inst [$block getInsts] {string map {\\ ""} [$inst getName]}]
foreach endpoint $endpoints {
  lassign $endpoint number name
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  if {[lsearch -glob $cell_names $pattern] < 0 && [lsearch -glob $cell_names $pattern\$*] < 0} {
    error "map line $number: no register $name in the layout"
  }
}

# ----------------------------------------------------------------------------
# State before the edits
# ----------------------------------------------------------------------------

proc connections {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    return {}
  }
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

set changed {}
foreach edit $resolved {
  lassign $edit number kind iterm cell pin old net
  foreach name [list $old $net] {
    if {$name ne "(open)" && $name ni $changed} {
      lappend changed $name
    }
  }
}
set before [dict create]
foreach name $changed {
  dict set before $name [connections $name]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set edits {}
foreach name $new_nets {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  lappend edits [format "net      %-36s new" $name]
}

# Spares and tie cells are dont_touch, which bars rewiring, so the mark is
# lifted for the edit alone.
foreach edit $resolved {
  lassign $edit number kind iterm cell pin old net
  set inst [$iterm getInst]
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "(open)"} {
    $iterm disconnect
  }
  $iterm connect [$block findNet $net]
  $inst setDoNotTouch $dont_touch
  lappend edits [format "%-8s %-36s %-36s from %s" $kind $cell/$pin $net $old]
}

# ----------------------------------------------------------------------------
# Checks of the edited nets
# ----------------------------------------------------------------------------

# One driver on every changed net, and no net that lost all its loads
foreach name $changed {
  set net [$block findNet $name]
  if {[connections $name] eq [dict get $before $name]} {
    error "net $name did not change"
  }
  set drivers [llength [$net getBTerms]]
  set loads 0
  foreach iterm [$net getITerms] {
    switch [[$iterm getMTerm] getIoType] {
      OUTPUT {incr drivers}
      INPUT {incr loads}
    }
  }
  if {$drivers != 1} {
    error "net $name has $drivers drivers after the edits"
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    error "net $name has no load after the edits"
  }
}

# Every input of a used spare stays connected
foreach edit $resolved {
  lassign $edit number kind iterm
  foreach pin [[$iterm getInst] getITerms] {
    if {[[$pin getMTerm] getIoType] eq "INPUT" && [$pin getNet] eq "NULL"} {
      error "[[$pin getInst] getName]/[[$pin getMTerm] getName] is left open"
    }
  }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set out [open $results/metal_edits.txt w]
puts $out [format "summary  %d connections on %d cells, %d new nets, %d nets changed" \
  [llength $resolved] [llength [lsort -unique [lmap edit $resolved {lindex $edit 3}]]] \
  [llength $new_nets] [llength $changed]]
foreach line $edits {
  puts $out $line
}
foreach register $registers {
  puts $out [format "register %-36s %s" {*}[lrange $register 1 2]]
}
foreach name [lsort $changed] {
  puts $out [format "changed  %s" $name]
}
close $out

set out [open $results/metal_nets.txt w]
puts $out [join [lsort $changed] "\n"]
close $out

set out [open $results/metal_new_nets.txt w]
puts $out [join [lsort $new_nets] "\n"]
close $out

# DEF holds no dont_touch mark and writes a LOCKED cell as FIXED, so both
# are listed for the database that is read back from DEF.
set out [open $results/metal_marks.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $out [list dont_touch cell [$inst getName]]
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    puts $out [list locked cell [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $out [list dont_touch net [$net getName]]
  }
}
close $out

write_def $results/metal_patched.def
