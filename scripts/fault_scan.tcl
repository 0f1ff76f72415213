# ============================================================================
# fault_scan.tcl : bad input for the scan and floorplan checks
# ============================================================================
# Takes a stitched database (FAULT_SOURCE), moves the first scan flop's
# enable onto a net of its own and cuts the next scan input that a buffer
# drives, then writes FAULT_DB. check_scan.tcl (SCAN_DB=FAULT_DB),
# check_floorplan.tcl and flow/ci_check.tcl in func (FLOW_DIR and STAGE
# naming FAULT_DB) must all fail on it: one flop off test_se, so its enable
# is no constant, and one chain broken behind a repair buffer.

read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set se_done 0
set si_done 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {!$se_done} {
    set iterm [$inst findITerm SE]
    $iterm disconnect
    $iterm connect [odb::dbNet_create $block fault_se_net]
    puts "fault: SE of [$inst getName] moved to fault_se_net"
    set se_done 1
    continue
  }
  set si [$inst findITerm SI]
  set net [$si getNet]
  if {$si_done || $net eq "NULL"} {
    continue
  }
  foreach other [$net getITerms] {
    set master [[[$other getInst] getMaster] getName]
    if {[$other isOutputSignal] && [regexp {^(BUF|HB)} $master]} {
      $si disconnect
      puts "fault: SI of [$inst getName] cut from buffer [[$other getInst] getName]"
      set si_done 1
      break
    }
  }
}
if {!$se_done || !$si_done} {
  puts "fault: the database offered no place for both faults"
  exit 1
}
write_db $::env(FAULT_DB)
