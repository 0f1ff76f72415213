# ============================================================================
# power.tcl : rails, straps and the M8/M9 bump grid
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage 2_3_pins

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# The block's supply pins are the M9 straps, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.000

# The rows between two SRAMs form channels about 4 um wide, with the SRAM
# clock buffers at both ends of the top row. Where the 5.4 um pitch puts a
# channel's only M5 pair at one end, the buffers at the other end draw
# through 3.5 um of cell rail, the worst static VSS drop of release 1.1. A
# channel without a pair near its centre gets one there.
set core_west  [expr {[$core xMin] / double($dbu)}]
set core_east  [expr {[$core xMax] / double($dbu)}]
set channels {}
foreach row [$block getRows] {
  set box   [$row getBBox]
  set west  [expr {[$box xMin] / double($dbu)}]
  set east  [expr {[$box xMax] / double($dbu)}]
  set centre [format %.3f [expr {($west + $east) / 2}]]
  if {$west > $core_west && $east < $core_east && $centre ni $channels} {
    lappend channels $centre
  }
}
set pair_offset [expr {0.300 + 0.096}]
foreach centre $channels {
  set nearest [expr {$core_west + $pair_offset + 5.4 * round(($centre - $core_west - $pair_offset) / 5.4)}]
  if {abs($centre - $nearest) > 0.5} {
    add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 \
      -offset [format %.3f [expr {$centre - 0.096 - $core_west}]] -number_of_straps 1
  }
}
utl::report "SRAM channels at x = [join $channels {, }] um"

# Release 1.0's core had an M6 VSS strap along its north edge. At 377 rows
# the last M6 pair lies 3.5 um below the edge, so the top rows of the
# channels reached M6 only through M5, and one more pair runs along it.
set core_height [expr {double([$core yMax] - [$core yMin]) / $dbu}]
set m6_top      [expr {$core_height - 0.770}]
set m6_last     [expr {0.513 + 5.4 * floor(($core_height - 0.513 - 0.528) / 5.4)}]
if {$m6_top - $m6_last > 2.7} {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
    -offset [format %.3f $m6_top] -number_of_straps 1
}

# M7 carries almost no signal wire, so three more sets of pairs run between
# the 10.8 um ones, a pair every 2.7 um. Each set stops short of the last
# 10.8 um pair: the M8 straps end at their last via, and must keep the
# extent that the abstract offers as supply pins.
set m7_pairs [expr {int(([$core dx] / double($dbu) - 1.000 - 1.344) / 10.8) + 1}]
foreach shift {2.7 5.4 8.1} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 \
    -offset [format %.3f [expr {1.000 + $shift}]] -number_of_straps [expr {$m7_pairs - 1}]
}

# Each 16 um bump pad on a 50 um grid must cover straps of both nets,
# so M9 carries a VSS and VDD pair every 10 um. The M8 pairs are placed so
# that a VSS strap runs along the top of the core, over the SRAM row. At 377
# rows with release 1.0's offset the top VSS strap no longer fitted, and the
# static VSS drop estimated at global routing rose by 9% against release
# 1.0's, at the SRAMs and the clock buffers on the north edge. The M8 and M9
# straps are the abstract's supply pins, so they stay as they are.
set m8_offset   [format %.3f [expr {fmod($core_height - 0.89, 10.0)}]]
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.000 -pitch 10.0 -offset $m8_offset

# A pad covers two straps of each net when its centre is 6.8 um east of a
# VSS strap (VSS at s, VDD at s + 3.6, VSS at s + 10, VDD at s + 13.6 um),
# so the M9 pairs take their phase from the bump array. The array keeps
# release 1.0's first column at x = 9.88 um where the die is wide enough,
# and otherwise starts just far enough west for the last column's centre to
# lie 0.1 um inside the die, so that every column stays over the block and
# the west pads keep both straps of their net. Counted from the core's west
# edge up to its east edge, the array lost its ninth column below 379 rows.
# Centred on the die instead (first column at 4.66 um for 377 rows), it
# raised the estimated drop of the SRAM band by 4% on VDD and 8% on VSS.
set die        [$block getDieArea]
set die_west   [expr {[$die xMin] / double($dbu)}]
set die_width  [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set bump_pitch $::env(BUMP_PITCH)
set columns    [expr {int(($die_width - 0.1) / $bump_pitch) + 1}]
set first_bump [expr {$die_west + min(9.88, $die_width - 0.1 - ($columns - 1) * $bump_pitch)}]
set m9_offset  [expr {fmod($first_bump - 6.8 - [$core xMin] / double($dbu), 10.0)}]
if {$m9_offset < 0} {
  set m9_offset [expr {$m9_offset + 10.0}]
}
set m9_offset [format %.3f $m9_offset]
utl::report "Bump array: $columns columns from x = [format %.3f $first_bump] um, M9 pairs at offset $m9_offset um, M8 pairs at $m8_offset um"

add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.000 -pitch 10.0 -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's default arrays break the kit's V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- macros
# SRAM supply pins are M4 bars across the macro. Each SRAM draws 4 mW, which
# the core's M5 pitch took up at three crossings of each bar, so over the
# macros the M5 pairs run at half that pitch.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 1.350
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ---------------------------------------------------------------- bumps
# Two bump rows 50 um apart, centred on the core's height, with VDD and VSS
# alternating along each row and between the rows. Every pad centre must
# sit 6.8 um east of a VSS strap on M9.
set pitch    [expr {round($bump_pitch * $dbu)}]
set first_x  [expr {round($first_bump * $dbu)}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

set vss_strap {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      lappend vss_strap [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
if {[llength $vss_strap] == 0} {
  utl::error FLW 31 "no VSS strap on M9"
}
set strap_pitch [expr {round(10.0 * $dbu)}]
set offset      [expr {round(6.8 * $dbu)}]
set strap_0     [tcl::mathfunc::min {*}$vss_strap]
if {($first_x - $strap_0 - $offset) % $strap_pitch != 0} {
  utl::error FLW 32 "first bump at [expr {$first_x / double($dbu)}] um is out of phase with the M9 straps"
}

set bumps [open $flow_dir/bumps.txt w]
foreach row {0 1} {
  set y [expr {$centre_y + ($row - 0.5) * $pitch}]
  for {set column 0} {$column < $columns} {incr column} {
    set x   [expr {$first_x + $column * $pitch}]
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    puts $bumps [format "%s %.3f %.3f" $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $bumps

save_stage 2_4_power
