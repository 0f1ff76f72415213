# ============================================================================
# move_pin.tcl : deliberate test input, one pin moved
# ============================================================================
# The database ODB is written to OUT, outside the repository, with the pin
# PIN moved DY um up its edge (down for a negative DY).

foreach name {ODB PIN DY OUT} {
  if {![info exists ::env($name)]} {
    error "move_pin.tcl needs $name"
  }
}
set repository [file normalize [file join [file dirname [info script]] ../..]]
set out [file normalize $::env(OUT)]
if {[string first $repository/ $out] == 0} {
  error "move_pin.tcl writes outside the repository, not to $out"
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set shift [expr {round($::env(DY) * $dbu)}]
set bterm [$block findBTerm $::env(PIN)]
if {$bterm == "NULL"} {
  error "no pin $::env(PIN)"
}

# ---------------------------------------------------------------- move
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set rect  [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer {*}$rect
  }
  set box [lindex [$bpin getBoxes] 0]
  puts [format "%s now centred at y = %.3f um" $::env(PIN) \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

write_db $out
