# ============================================================================
# spares.tcl : spare cell islands on a fixed grid
# ============================================================================
# Sourced by stitch.tcl on the global placement, before the chains are
# stitched, so that the spare flops join their group's chains.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------- island
# Role, master and the tie on every input. NAND and AND inputs are tied
# high and NOR and OR inputs low, the values that do not control the gate,
# so that lifting one input off its tie leaves an inverter or a buffer of
# the signal put there. AOI22 inputs are tied low and OAI22 inputs high for
# the same reason on one pair. The flops take only D from the tie cells.
set island_cells {
  tie_high    TIEHIx1_ASAP7_75t_L  -
  tie_low     TIELOx1_ASAP7_75t_L  -
  flop_0      SDFHx1_ASAP7_75t_L   low
  flop_1      SDFHx1_ASAP7_75t_L   low
  inv_0       INVx2_ASAP7_75t_L    low
  inv_1       INVx2_ASAP7_75t_L    low
  inv_strong  INVx4_ASAP7_75t_L    low
  buf         BUFx2_ASAP7_75t_L    low
  buf_strong  BUFx4_ASAP7_75t_L    low
  nand_0      NAND2x1_ASAP7_75t_L  high
  nand_1      NAND2x1_ASAP7_75t_L  high
  nor_0       NOR2x1_ASAP7_75t_L   low
  nor_1       NOR2x1_ASAP7_75t_L   low
  and         AND2x2_ASAP7_75t_L   high
  or          OR2x2_ASAP7_75t_L    low
  xor         XOR2x1_ASAP7_75t_L   low
  aoi22       AOI22x1_ASAP7_75t_L  low
  oai22       OAI22x1_ASAP7_75t_L  high
}

# Eight columns and three rows of islands at the centres of equal tiles of
# the core, 50.9 um apart in x and 33.9 um in y, so no point of a tile
# is more than 30.6 um from its centre.
set columns 8
set rows    3

# ---------------------------------------------------------------- free sites
# Each row keeps the spans that taps, macros, hard blockages and spares
# already placed take up; other cells are not yet legal and make room for
# the spares in detailed placement.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [[$row getSite] getWidth]]
}

set taken [dict create]
proc spare_take {y1 y2 x1 x2} {
  global taken row_height core
  set first [expr {[$core yMin] + (max($y1, [$core yMin]) - [$core yMin]) / $row_height * $row_height}]
  for {set y $first} {$y < $y2} {incr y $row_height} {
    dict lappend taken $y [list $x1 $x2]
  }
}

foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    spare_take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    spare_take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}

# The site nearest to x in a segment where a cell of the given width fits,
# or an empty list.
proc spare_slot {segment width x} {
  global taken
  lassign $segment x1 x2 y orient pitch
  set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  set best {}
  set gap_start $x1
  foreach span [concat [lsort -integer -index 0 $spans] [list [list $x2 $x2]]] {
    lassign $span start end
    set low  $gap_start
    set high [expr {min($start, $x2) - $width}]
    if {$high >= $low} {
      set want [expr {min(max($x, $low), $high)}]
      set site [expr {$x1 + (($want - $x1) / $pitch) * $pitch}]
      if {$site < $low} {
        incr site $pitch
      }
      if {$site <= $high && ([llength $best] == 0 || abs($site - $x) < abs($best - $x))} {
        set best $site
      }
    }
    set gap_start [expr {max($gap_start, $end)}]
  }
  return $best
}

# ---------------------------------------------------------------- groups
# A spare flop joins the stagger group of most of the registers around
# it, traced from their clock pins through clock gates to a group mux.
set group_nets {}
for {set group 0} {$group < 4} {incr group} {
  set mux [$block findInst u_test_clocks.u_group_mux${group}.u_select]
  if {$mux eq "NULL"} {
    utl::error FLW 110 "group clock mux $group not found"
  }
  set net [[$mux findITerm Y] getNet]
  set ungated 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr ungated
    }
  }
  if {!$ungated} {
    utl::error FLW 111 "group $group clock net [$net getName] clocks no register directly"
  }
  lappend group_nets $net
}

proc spare_group {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^u_test_clocks\.u_group_mux(\d)\.u_select$} [$inst getName] -> group]} {
      return $group
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [spare_group [[$inst findITerm CLK] getNet]]
    }
  }
  return -1
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set group [spare_group [[$inst findITerm CLK] getNet]]
    if {$group >= 0} {
      set box [$inst getBBox]
      lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $group]
    }
  }
}

set test_se [[[$block findInst u_test_clocks.u_se_gate] findITerm Y] getNet]

# ---------------------------------------------------------------- islands
set islands {}
set tile_x [expr {double([$core xMax] - [$core xMin]) / $columns}]
set tile_y [expr {double([$core yMax] - [$core yMin]) / $rows}]
set island 0
set total_area 0.0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set target_x [expr {round([$core xMin] + ($column + 0.5) * $tile_x)}]
    set target_y [expr {round([$core yMin] + ($row + 0.5) * $tile_y)}]

    # A target over a macro moves along its row to the nearest segment,
    # which in the macro row is one of the channels between the macros.
    set nearest ""
    foreach segment $segments {
      lassign $segment x1 x2 y
      if {abs($y - $target_y) > $row_height} {
        continue
      }
      set distance [expr {$target_x < $x1 ? $x1 - $target_x : $target_x > $x2 ? $target_x - $x2 : 0}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $x1 $x2]
      }
    }
    if {[lindex $nearest 0] > 0} {
      set target_x [expr {([lindex $nearest 1] + [lindex $nearest 2]) / 2}]
    }

    # Cells go one at a time to the free site nearest the island centre,
    # widest first, which packs the island into a compact block of rows.
    set name [format spare_%02d $island]
    set cells {}
    foreach {role master_name tie} $island_cells {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 112 "spare master $master_name not found"
      }
      lappend cells [list $role $master $tie]
    }
    set cells [lsort -decreasing -command {apply {{a b} {
      expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
    }}} $cells]

    set placed {}
    foreach cell $cells {
      lassign $cell role master tie
      set width [$master getWidth]
      set best ""
      foreach segment $segments {
        lassign $segment x1 x2 y orient
        set dy [expr {abs($y + [$master getHeight] / 2 - $target_y)}]
        if {$dy > 4 * $dbu} {
          continue
        }
        set site [spare_slot $segment $width [expr {$target_x - $width / 2}]]
        if {$site eq ""} {
          continue
        }
        set cost [expr {abs($site + $width / 2 - $target_x) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $site $y $orient]
        }
      }
      if {$best eq ""} {
        utl::error FLW 113 "no free site for ${name}_$role near ([expr {double($target_x) / $dbu}], [expr {double($target_y) / $dbu}]) um"
      }
      lassign $best cost x y orient
      set inst [odb::dbInst_create $block $master ${name}_$role]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      spare_take $y [expr {$y + $row_height}] $x [expr {$x + $width}]
      lappend placed [list $inst $role $tie]
      set total_area [expr {$total_area + double($width) * [$master getHeight] / ($dbu * $dbu)}]
    }

    # ties
    set high [odb::dbNet_create $block ${name}_high]
    set low  [odb::dbNet_create $block ${name}_low]
    [[$block findInst ${name}_tie_high] findITerm H] connect $high
    [[$block findInst ${name}_tie_low] findITerm L] connect $low
    foreach item $placed {
      lassign $item inst role tie
      if {$tie eq "-"} {
        continue
      }
      set net [expr {$tie eq "high" ? $high : $low}]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match flop_* $role]} {
          if {$pin eq "D"} {
            $iterm connect $net
          }
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
    }

    # group of the island's flops, from the 40 nearest registers
    set box_x1 ""
    foreach item $placed {
      set box [[lindex $item 0] getBBox]
      if {$box_x1 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] box_x1 box_y1 box_x2 box_y2
      }
      set box_x1 [expr {min($box_x1, [$box xMin])}]
      set box_y1 [expr {min($box_y1, [$box yMin])}]
      set box_x2 [expr {max($box_x2, [$box xMax])}]
      set box_y2 [expr {max($box_y2, [$box yMax])}]
    }
    set centre_x [expr {($box_x1 + $box_x2) / 2}]
    set centre_y [expr {($box_y1 + $box_y2) / 2}]
    set near [lrange [lsort -integer -index 0 [lmap register $registers {
      list [expr {abs([lindex $register 0] - $centre_x) + abs([lindex $register 1] - $centre_y)}] [lindex $register 2]
    }]] 0 39]
    set votes [lrepeat 4 0]
    foreach item $near {
      set group [lindex $item 1]
      lset votes $group [expr {[lindex $votes $group] + 1}]
    }
    set group [lsearch -exact $votes [tcl::mathfunc::max {*}$votes]]

    # Spare flops are ordinary sinks of their group's tree and scan
    # flops of its chains, so they are left free of dont_touch, which the
    # tree builder refuses on a sink; fixed placement holds them.
    foreach item $placed {
      lassign $item inst role tie
      if {[string match flop_* $role]} {
        [$inst findITerm CLK] connect [lindex $group_nets $group]
        [$inst findITerm SE] connect $test_se
      }
    }

    utl::info FLW 114 [format "%s at (%.1f, %.1f) um: %d cells, flops on group %d" $name \
      [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] [llength $placed] $group]
    lappend islands [list $island $group $placed $high $low]
    incr island
  }
}

# ---------------------------------------------------------------- dont_touch
# Supplies are connected before dont_touch is set, since odb refuses any
# connection to a dont_touch cell, supply pins included.
global_connect

set manifest [open $flow_dir/spares.txt w]
puts $manifest "# island name master x y orient status dont_touch group ties"
foreach item $islands {
  lassign $item island group placed high low
  foreach cell $placed {
    lassign $cell inst role tie
    if {![string match flop_* $role]} {
      $inst setDoNotTouch 1
    }
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1

  foreach cell [lsort -index 1 $placed] {
    lassign $cell inst role tie
    set ties {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && ($net eq $high || $net eq $low)} {
        lappend ties [[$iterm getMTerm] getName] [expr {$net eq $high ? "high" : "low"}]
      }
    }
    lassign [$inst getLocation] x y
    puts $manifest [list $island [$inst getName] [[$inst getMaster] getName] $x $y \
      [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch] \
      [expr {[string match flop_* $role] ? $group : "-"}] $ties]
  }
}
close $manifest

# The stage check compares every later database with the manifest.
odb::dbIntProperty_create $block spare_islands [llength $islands]
utl::info FLW 115 [format "%d spare islands, %d cells, %.1f um2, manifest %s" \
  [llength $islands] [expr {[llength $islands] * [llength $island_cells] / 3}] $total_area $flow_dir/spares.txt]
