# ============================================================================
# fanout.tcl: functional sinks of every register
# ============================================================================

read_db $::env(FANOUT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "fanout: no block in $::env(FANOUT_DB)"
  exit 1
}
set limit $::env(FANOUT_LIMIT)

# The two reset registers fan out to their whole domain by design
set reset_registers {u_adc_in.core_rst_n u_axi.axi_rst_q}

# ----------------------------------------------------------------------------
# Sink count
# ----------------------------------------------------------------------------

# Buffers and inverters are followed to their loads. The SI pin of a scan
# flop is a scan-only load and is not counted. Output ports count as sinks.
proc sink_count {net} {
  set count 0
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    incr count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match SDFH* $cell] && $pin eq "SI"} {
        continue
      } else {
        incr count
      }
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

set counts {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set skip 0
  foreach prefix $reset_registers {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  set sinks 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr sinks [sink_count [$iterm getNet]]
    }
  }
  lappend counts [list $name $sinks]
}

if {[llength $counts] == 0} {
  puts "fanout: no registers in $::env(FANOUT_DB)"
  exit 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set counts [lsort -integer -decreasing -index 1 [lsort -index 0 $counts]]
set table [open $::env(FANOUT_TABLE) w]
puts $table "register\tsinks"
foreach entry $counts {
  puts $table [join $entry "\t"]
}
close $table

set offenders 0
foreach entry $counts {
  lassign $entry name sinks
  if {$sinks > $limit} {
    puts "fanout: $name drives $sinks sinks, more than $limit"
    incr offenders
  }
}

lassign [lindex $counts 0] worst_name worst_sinks
puts [format "fanout: %d of %d registers drive more than %d sinks, largest %d (%s)" \
  $offenders [llength $counts] $limit $worst_sinks $worst_name]
if {$offenders > 0} {
  exit 1
}
