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
# The row is centred on the core, with room for the moves off the router's
# worker edges below, and sits on the north edge, with its bottom on a row
# boundary so that the rows below stay whole.
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set x [expr {$centre - ($row_width + 8 * 2 * [to_dbu $::env(MACRO_PIN_CLEARANCE)]) / 2}]
set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]

set worker_pitch   [to_dbu $::env(ROUTE_WORKER_PITCH)]
set pin_clearance  [to_dbu $::env(MACRO_PIN_CLEARANCE)]
set pin_edge_shift [expr {-[[$block getDieArea] xMin]}]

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

  # The detailed router cuts the die into worker boxes of ROUTE_WORKER_PITCH
  # from the die origin. A worker edge close to an SRAM pin edge gave the
  # workers beside it no path to the data pins (DRT-0255), so the macro is
  # moved east, a site at a time, until its pin edge clears every worker
  # edge by MACRO_PIN_CLEARANCE.
  set pin_edge [expr {$orient eq "MY" ? $x + $width : $x}]
  while {1} {
    set phase [expr {($pin_edge + $pin_edge_shift) % $worker_pitch}]
    if {$phase >= $pin_clearance && $worker_pitch - $phase >= $pin_clearance} {
      break
    }
    set x        [expr {$x + $site_width}]
    set pin_edge [expr {$pin_edge + $site_width}]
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
