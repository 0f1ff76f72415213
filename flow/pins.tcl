# ============================================================================
# pins.tcl : ports on the edges that face their neighbours
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage 2_2_macros

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Spread names evenly between two points of one edge, first name first.
proc place_row {names layer edge from to} {
  set count [llength $names]
  set step  [expr {($to - $from) / double($count)}]
  set die   [[ord::get_db_block] getDieArea]
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  foreach name $names {
    set along [expr {($from + ($index + 0.5) * $step) / $dbu}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
    }
    if {$edge eq "west"} {
      set size {0.240 0.024}
    } else {
      set size {0.024 0.240}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ---------------------------------------------------------------- north
# Input pins sit over the SRAM row and reach the input unit on M5 and M7,
# which pass over the macros.
set west_end [$core xMax]
set east_end [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set west_end [expr {min($west_end, [$box xMin])}]
    set east_end [expr {max($east_end, [$box xMax])}]
  }
}
place_row [concat in_valid [bus in_data 128] in_ready] M5 north $west_end $east_end

# ---------------------------------------------------------------- south
# Output pins are one micron apart, centred at x = 207.36 um, the centre of
# release 1.0's core, so that they keep their place when the core narrows.
set names  [concat out_valid [bus out_data 64] out_ready]
set centre [expr {round(207.36 * $dbu)}]
set half   [expr {[llength $names] * $dbu / 2}]
place_row $names M5 south [expr {$centre - $half}] [expr {$centre + $half}]

# ---------------------------------------------------------------- west
# Clock, reset and test pins at the west end, north to south, with the two
# clocks at the middle of the edge. Spread over y = 1.08 to 104.22 um,
# release 1.0's core, and snapped to the M4 tracks, their centres run from
# 2.460 to 102.876 um. The top pin must stay below the core's north edge.
set names [concat [lreverse [bus scan_in 16]] scan_en test_mode test_rst_n test_clk \
                  core_clk core_rst_n [bus scan_out 16]]
set west_from [expr {round(1.08 * $dbu)}]
set west_to   [expr {round(104.22 * $dbu)}]
set top_pin   [expr {$west_from + ([llength $names] - 0.5) * ($west_to - $west_from) / double([llength $names])}]
if {$top_pin > [$core yMax]} {
  utl::error FLW 10 "west pins reach above the core's north edge"
}
place_row [lreverse $names] M4 west $west_from $west_to

save_stage 2_3_pins
