# ============================================================================
# shrink_sram_gate.tcl: one SRAM clock gate back to the smallest size
# ============================================================================

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set small [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]

# The first SRAM whose clock pin a gate drives alone
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set gate [$driver getInst]
  set old [[$gate getMaster] getName]
  $gate swapMaster $small
  puts "[$gate getName] at [$inst getName] from $old to ICGx1_ASAP7_75t_R"
  write_db $::env(STAGE_DB)
  exit
}
error "no SRAM is clocked through a gate of its own"
