# ============================================================================
# macros.tcl : SRAM row on the north edge, keep-outs and channels
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# ---------------------------------------------------------------- row order
# West to east: the above-line pair, the four source banks, the two rate
# tables. Each pair faces its pins into a shared channel, the west macro
# mirrored so that its pins (on the west edge of the LEF) point east.
set order {
  u_edge.u_above0.u_macro   MY
  u_edge.u_above1.u_macro   R0
  u_source.u_bank0.u_macro  MY
  u_source.u_bank1.u_macro  R0
  u_source.u_bank2.u_macro  MY
  u_source.u_bank3.u_macro  R0
  u_cost.u_rate0.u_macro    MY
  u_cost.u_rate1.u_macro    R0
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {[lsort $macros] ne [lsort [dict keys $order]]} {
  utl::error FLW 1 "Macros found ([lsort $macros]) differ from the planned row."
}

# ---------------------------------------------------------------- spacing
# Facing pins share one channel: a keep-out from each macro and a soft
# blockage between them for the SRAM input hold buffers. Backs abut with
# their two keep-outs.
set halo         [to_dbu $::env(MACRO_HALO)]
set pin_halo     [to_dbu $::env(MACRO_PIN_HALO)]
set soft_channel [to_dbu $::env(MACRO_CHANNEL)]

set pin_gap  [expr {2 * $pin_halo + $soft_channel}]
set back_gap [expr {2 * $halo}]

set row_width 0
set index 0
foreach {name orient} $order {
  set row_width [expr {$row_width + [[[$block findInst $name] getMaster] getWidth]}]
  if {$index < 7} {
    set row_width [expr {$row_width + ($index % 2 == 0 ? $pin_gap : $back_gap)}]
  }
  incr index
}

# ---------------------------------------------------------------- placement
# The row's west end is fixed at 110.808 um from the die's west edge, where
# release 1.0 placed it, because the input pins over the row and the blocks
# to the north are pinned to it. The core's width changes at its east end.
# The row sits on the north edge, with its bottom on a row boundary so that
# the rows below stay whole.
set row_west [to_dbu 110.808]
if {($row_west - [$core xMin]) % $site_width != 0} {
  utl::error FLW 4 "macro row west end is off the site grid"
}
if {$row_west + $row_width > [$core xMax]} {
  utl::error FLW 5 "macro row does not fit inside the core"
}
set x $row_west

# M4 tracks of the floorplan, and the centre of the lowest M4 pin of each
# master's signal pins above its bottom edge (the same for both masters).
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
set pin_offsets {}
foreach {name orient} $order {
  set master [[$block findInst $name] getMaster]
  set lowest ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4" &&
            ($lowest eq "" || [$box yMin] < [lindex $lowest 0])} {
          set lowest [list [$box yMin] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  lappend pin_offsets [lindex $lowest 1]
}
if {[llength [lsort -unique $pin_offsets]] != 1} {
  utl::error FLW 2 "SRAM masters differ in their lowest M4 pin offset: $pin_offsets"
}
set pin_offset [lindex $pin_offsets 0]

set keepouts {}
set channels {}
set index 0
foreach {name orient} $order {
  set inst   [$block findInst $name]
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set rows   [expr {($height + $row_height - 1) / $row_height}]
  set y      [expr {[$core yMax] - $rows * $row_height}]

  # Every SRAM pin is a small M4 square on the pin edge. Placed only on a
  # row boundary, the macros had their pins between two M4 tracks
  # (DRT-0418, no pins on routing grid, for all of them), and the router
  # found no path to some of them (DRT-0255). The bottom edge goes down,
  # a row at a time, until the first pin's centre lies on an M4 track.
  while {($y + $pin_offset - $m4_origin) % $m4_pitch != 0} {
    set y [expr {$y - $row_height}]
  }

  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM

  # keep-out: 2 um round the macro, 6 um on the pin side
  set west [expr {$orient eq "R0" ? $pin_halo : $halo}]
  set east [expr {$orient eq "MY" ? $pin_halo : $halo}]
  lappend keepouts [list [expr {$x - $west}] [expr {$y - $halo}] \
                         [expr {$x + $width + $east}] [$core yMax]]

  if {$index % 2 == 0} {
    set channel_x [expr {$x + $width + $pin_halo}]
    lappend channels [list $channel_x [expr {$y - $halo}] \
                           [expr {$channel_x + $soft_channel}] [$core yMax]]
  }

  set off_grid 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4" &&
            ($y + ([$box yMin] + [$box yMax]) / 2 - $m4_origin) % $m4_pitch != 0} {
          incr off_grid
        }
      }
    }
  }
  if {$off_grid} {
    utl::error FLW 3 "$name: $off_grid M4 pin shapes off the M4 tracks"
  }

  utl::report [format "%-26s %-3s at (%.3f, %.3f)" $name $orient \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set x [expr {$x + $width + ($index % 2 == 0 ? $pin_gap : $back_gap)}]
  incr index
}

# ---------------------------------------------------------------- rows
# Rows are cut exactly at the keep-outs, so that no cell, tap or end cap
# can be placed in one.
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {[$box yMin] < $y2 && [$box yMax] > $y1 && [$box xMin] < $x2 && [$box xMax] > $x1} {
      lappend cuts [list $x1 $x2]
    }
  }
  if {![llength $cuts]} {
    continue
  }

  set name   [$row getName]
  set orient [$row getOrient]
  set origin_y [$box yMin]
  set pieces {}
  set start [$box xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x1 x2
    lappend pieces [list $start $x1]
    set start [expr {max($start, $x2)}]
  }
  lappend pieces [list $start [$box xMax]]
  odb::dbRow_destroy $row

  set part 0
  foreach piece $pieces {
    lassign $piece x1 x2
    set x1 [expr {[$core xMin] + (($x1 - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {($x2 - $x1) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$part $site $x1 $origin_y $orient HORIZONTAL \
        $sites $site_width
      incr part
    }
  }
}

# ---------------------------------------------------------------- blockages
foreach keepout $keepouts {
  odb::dbBlockage_create $block {*}$keepout
}
foreach channel $channels {
  set blockage [odb::dbBlockage_create $block {*}$channel]
  $blockage setSoft
}

save_stage 2_2_macros
