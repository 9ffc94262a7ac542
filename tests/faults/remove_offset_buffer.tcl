# ============================================================================
# remove_offset_buffer.tcl: root offset buffer of a clock taken out
# ============================================================================

read_db $::env(STAGE_DB)
set block [ord::get_db_block]

set port [$block findBTerm $::env(OFFSET_PORT)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "no net on port $::env(OFFSET_PORT)"
}
set root [$port getNet]

# The offset buffer that the port drives
set buffer NULL
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [string match clock_offset_* [[$iterm getInst] getName]]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq "NULL"} {
  error "no offset buffer on the root net [$root getName] of $::env(OFFSET_PORT)"
}

# Its loads move to the root net
set output NULL
foreach iterm [$buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    set output [$iterm getNet]
  }
}
set moved 0
foreach iterm [$output getITerms] {
  if {[$iterm getInst] eq $buffer} {
    continue
  }
  $iterm disconnect
  $iterm connect $root
  incr moved
}

set name [$buffer getName]
odb::dbInst_destroy $buffer
odb::dbNet_destroy $output
puts "$name taken out of $::env(OFFSET_PORT), $moved loads moved to [$root getName]"
write_db $::env(STAGE_DB)
