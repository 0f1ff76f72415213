# ============================================================================
# spare_damage.tcl : deliberate test input, one spare cell changed
# ============================================================================
# Reads ODB, changes one spare cell as DAMAGE says and writes OUT:
#   resize  spare_00_nand_0 one size up (NAND2x2)
#   move    spare_00_inv_0 one site east, fixed again

foreach name {ODB DAMAGE OUT} {
  if {![info exists ::env($name)]} {
    error "spare_damage.tcl needs $name"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]

switch $::env(DAMAGE) {
  resize {
    set inst [$block findInst spare_00_nand_0]
    if {$inst eq "NULL"} {
      error "spare_00_nand_0 not found"
    }
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_L]
    $inst setDoNotTouch 1
  }
  move {
    set inst [$block findInst spare_00_inv_0]
    if {$inst eq "NULL"} {
      error "spare_00_inv_0 not found"
    }
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
    $inst setPlacementStatus $status
  }
  default {
    error "DAMAGE is resize or move, not $::env(DAMAGE)"
  }
}
puts "damage $::env(DAMAGE): [$inst getName] is [[$inst getMaster] getName] at [$inst getLocation]"
write_db $::env(OUT)
