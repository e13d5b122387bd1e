# ============================================================================
# scan_broken_chain.tcl : drop one flop from a stitched chain
# ============================================================================
# openroad -no_init -exit tests/cases/scan_broken_chain.tcl with SCAN_BREAK_IN
# (stitched .odb) and SCAN_BREAK_OUT (.odb to write). scan_shift_sim must
# fail on the result against the unchanged scan_parity.txt.

read_db $::env(SCAN_BREAK_IN)
set block [ord::get_db_block]

# The first scan flop whose SI comes from another scan flop loads that
# flop's SI net instead, so the chain loses one flop.
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set si [$inst findITerm SI]
  set driver [[$si getNet] getFirstOutput]
  if { $driver == "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set skipped [$driver getInst]
  $si disconnect
  $si connect [[$skipped findITerm SI] getNet]
  puts "[$skipped getName] bypassed on the way to [$inst getName]"
  break
}

write_db $::env(SCAN_BREAK_OUT)
