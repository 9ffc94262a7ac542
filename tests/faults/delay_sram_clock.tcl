# ============================================================================
# delay_sram_clock.tcl: two buffers before one SRAM clock gate
# ============================================================================

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# The last SRAM whose clock pin a gate drives alone
set gate {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
  }
}
if {$gate eq ""} {
  error "no SRAM is clocked through a gate of its own"
}

set clock_pin [$gate findITerm CLK]
set net [$clock_pin getNet]
lassign [$gate getLocation] x y
foreach index {1 2} {
  set inst [odb::dbInst_create $block $buffer fault_sram_clock_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set late [odb::dbNet_create $block fault_sram_clock_$index]
  $late setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $late
  $clock_pin disconnect
  $clock_pin connect $late
  set net $late
}
puts "[$gate getName] clocked through two added buffers"
write_db $::env(STAGE_DB)
