# ============================================================================
# check_floorplan.tcl : floorplan and scan rules on a placed database
# ============================================================================

# outline from "Mealybug-IMD ime_array specification", section 8.1
set core_rows   377
set row_height  0.27
set core_x      1.08
set core_y      1.08
set core_width  407.16
set core_height 101.79
set die_width   409.32
set die_height  103.95
set die_goal    43700.0

# The macro row and the output and west pins stay where release 1.0 put
# them, because the neighbours of every array are pinned to them.
set macro_row_west 110.808
set output_centre  207.36
set west_pin_count 38
set west_pin_first 2.460
set west_pin_last  102.876
set west_pitch_min 2.688
set west_pitch_max 2.736

read_db $::env(FLOW_DIR)/$::env(STAGE).odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($::dbu * $::dbu)}]
}

# ---------------------------------------------------------------- outline
# A figure matches when it is off by less than one database unit.
proc differs {value microns} {
  return [expr {abs($value - $microns * $::dbu) >= 1}]
}

set width  [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set outline_failures $failures

set row_bottoms {}
set row_heights {}
foreach row [$block getRows] {
  lappend row_bottoms [lindex [$row getOrigin] 1]
  lappend row_heights [[$row getSite] getHeight]
}
set row_count [llength [lsort -unique -integer $row_bottoms]]
set row_heights [lsort -unique -integer $row_heights]
if {$row_count != $core_rows} {
  fail "$row_count rows, specified $core_rows"
}
if {[llength $row_heights] != 1 || [differs [lindex $row_heights 0] $row_height]} {
  fail "rows of [join [lmap value $row_heights {um $value}] {, }] um, specified $row_height um"
}

if {[differs [$core xMin] $core_x] || [differs [$core yMin] $core_y]} {
  fail "core starts at ([um [$core xMin]], [um [$core yMin]]) um, specified ($core_x, $core_y) um"
}
if {[differs $width $core_width] || [differs $height $core_height]} {
  fail "core is [um $width] x [um $height] um, specified $core_width x $core_height um"
}
if {abs($width - $::env(CORE_ASPECT) * $height) > $site_width} {
  fail "core is [um $width] x [um $height] um, not $::env(CORE_ASPECT):1"
}

set die_x [expr {[$die xMax] - [$die xMin]}]
set die_y [expr {[$die yMax] - [$die yMin]}]
if {[differs $die_x $die_width] || [differs $die_y $die_height]} {
  fail "die is [um $die_x] x [um $die_y] um, specified $die_width x $die_height um"
}
if {[area $die] > $die_goal} {
  fail "die is [format %.1f [area $die]] um2, over the $die_goal um2 goal"
}

if {$failures == $outline_failures} {
  pass "core [um $width] x [um $height] um at ([um [$core xMin]], [um [$core yMin]]),\
    $row_count rows of $row_height um, $::env(CORE_ASPECT):1"
  pass "die [um $die_x] x [um $die_y] um, [format %.1f [area $die]] um2 against $die_goal um2"
}

# ---------------------------------------------------------------- utilization
# The outline is fixed, so the figure is reported and not judged.
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [area $box]}]
  } elseif {![[$inst getMaster] isFiller]} {
    set placed_area [expr {$placed_area + [area $box]}]
  }
}
set core_area [area $core]
set property  [odb::dbDoubleProperty_find $block synth_cell_area]
if {$property eq "NULL"} {
  fail "the block has no synthesized cell area; it was not floorplanned by the flow"
} else {
  set utilization [expr {100.0 * ([$property getValue] + $macro_area) / $core_area}]
  set placed      [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
  puts "note utilization [format %.2f $utilization]% of synthesized cells and macros\
    (placed cells, taps and macros [format %.2f $placed]%)"
}

# ---------------------------------------------------------------- macros
# West to east, each pair facing its pins into a shared channel.
set planned {
  u_edge.u_above0.u_macro   MY
  u_edge.u_above1.u_macro   R0
  u_source.u_bank0.u_macro  MY
  u_source.u_bank1.u_macro  R0
  u_source.u_bank2.u_macro  MY
  u_source.u_bank3.u_macro  R0
  u_cost.u_rate0.u_macro    MY
  u_cost.u_rate1.u_macro    R0
}

set halo     [expr {round($::env(MACRO_HALO) * $dbu)}]
set pin_halo [expr {round($::env(MACRO_PIN_HALO) * $dbu)}]
set keepouts {}
set macro_failures $failures
set previous_x -1
set index 0
foreach {name orient} $planned {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "macro $name is missing"
    incr index
    continue
  }
  set box [$inst getBBox]

  if {[$inst getOrient] ne $orient} {
    fail "$name is [$inst getOrient], planned $orient"
  }
  # The row is lowered by whole rows until the SRAM pins lie on M4 tracks,
  # which stays inside the macro's own keep-out.
  if {[$core yMax] - [$box yMax] >= $halo} {
    fail "$name top is [um [expr {[$core yMax] - [$box yMax]}]] um below the north edge"
  }
  if {[$box xMin] <= $previous_x} {
    fail "$name is out of the planned west-to-east order"
  }
  set previous_x [$box xMin]

  # the side that holds the signal pins must face the pair's channel
  set pin [[$inst findITerm clk] getBBox]
  set pins_west [expr {abs([$pin xMin] - [$box xMin]) < abs([$box xMax] - [$pin xMax])}]
  set wanted_west [expr {$index % 2 == 1}]
  if {$pins_west != $wanted_west} {
    fail "$name has its pins on the [expr {$pins_west ? "west" : "east"}] side, away from its channel"
  }

  set west [expr {$pins_west ? $pin_halo : $halo}]
  set east [expr {$pins_west ? $halo : $pin_halo}]
  lappend keepouts $name [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $halo}] \
                               [expr {[$box xMax] + $east}] [expr {[$box yMax] + $halo}]]
  incr index
}
set first [$block findInst u_edge.u_above0.u_macro]
if {$first ne "NULL" && [differs [[$first getBBox] xMin] $macro_row_west]} {
  fail "macro row starts at x = [um [[$first getBBox] xMin]] um, not $macro_row_west um"
}
if {$failures == $macro_failures} {
  pass "eight macros upright in one row on the north edge from x = $macro_row_west um,\
    pins facing their channels"
}

# Rows and fixed cells must clear the keep-outs at every stage. Movable
# cells are held to them once detailed placement has legalized them, since
# global placement leaves cells off their rows.
set legalized [expr {[odb::dbBoolProperty_find $block legalized] ne "NULL"}]
set boxes {}
foreach row [$block getRows] {
  lappend boxes "row [$row getName]" [$row getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  if {$legalized || [$inst isFixed]} {
    lappend boxes [$inst getName] [$inst getBBox]
  }
}

set intruders {}
foreach {what box} $boxes {
  foreach {name keepout} $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend intruders "$what ($name)"
    }
  }
}
set scope [expr {$legalized ? "cell" : "row or fixed cell"}]
if {[llength $intruders]} {
  fail "[llength $intruders] in macro keep-outs: [lrange $intruders 0 4]"
} else {
  pass "no $scope within $::env(MACRO_HALO) um of a macro, or $::env(MACRO_PIN_HALO) um of its pins"
}

# ---------------------------------------------------------------- pins
# in_* north over the macro row, out_* south, clock, reset and test west.
set row_west [$core xMax]
set row_east [$core xMin]
foreach {name keepout} $keepouts {
  set row_west [expr {min($row_west, [lindex $keepout 0])}]
  set row_east [expr {max($row_east, [lindex $keepout 2])}]
}

set misplaced {}
set output_x {}
set west_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[string match out_* $name]} {
    lappend output_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
  if {[$box xMin] == [$die xMin]} {
    lappend west_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } else {
    set side east
  }
  if {[string match in_* $name]} {
    set ok [expr {$side eq "north" && [$box xMin] >= $row_west && [$box xMax] <= $row_east}]
  } elseif {[string match out_* $name]} {
    set ok [expr {$side eq "south"}]
  } else {
    set ok [expr {$side eq "west"}]
  }
  if {!$ok} {
    lappend misplaced "$name ($side)"
  }
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] pins off their planned edge: [lrange $misplaced 0 5]"
} else {
  pass "[llength [$block getBTerms]] pins on their planned edges"
}

# The output pins are spread evenly and then snapped to the M5 tracks, so
# their centre is held to one track pitch.
set tech [ord::get_db_tech]
set south_pitch [[$tech findLayer M5] getPitch]
set pin_failures $failures

if {[llength $output_x] < 2} {
  fail "[llength $output_x] output pins on the die"
} else {
  set centre [expr {([tcl::mathfunc::min {*}$output_x] + [tcl::mathfunc::max {*}$output_x]) / 2.0}]
  if {abs($centre - $output_centre * $dbu) > $south_pitch} {
    fail "output pins centred at x = [um $centre] um, not $output_centre um"
  }
}

# west pins by centre and pitch
set west_y [lsort -real $west_y]
if {[llength $west_y] != $west_pin_count} {
  fail "[llength $west_y] pins on the west edge, specified $west_pin_count"
} else {
  set lowest  [lindex $west_y 0]
  set highest [lindex $west_y end]
  if {abs($lowest - $west_pin_first * $dbu) >= 1 || abs($highest - $west_pin_last * $dbu) >= 1} {
    fail "west pin centres from y = [um $lowest] to [um $highest] um, specified $west_pin_first to $west_pin_last um"
  }
  set pitches {}
  foreach below [lrange $west_y 0 end-1] above [lrange $west_y 1 end] {
    lappend pitches [expr {$above - $below}]
  }
  set narrowest [tcl::mathfunc::min {*}$pitches]
  set widest    [tcl::mathfunc::max {*}$pitches]
  if {$narrowest < round($west_pitch_min * $dbu) || $widest > round($west_pitch_max * $dbu)} {
    fail "west pin pitch [um $narrowest] to [um $widest] um, specified $west_pitch_min to $west_pitch_max um"
  }
  set tracks [$block findTrackGrid [$tech findLayer M4]]
  if {$tracks == "NULL"} {
    fail "no M4 tracks to hold the west pins to"
  } else {
    set off_track 0
    foreach y $west_y {
      if {[lsearch -exact -integer [$tracks getGridY] [expr {round($y)}]] < 0} {
        incr off_track
      }
    }
    if {$off_track > 0} {
      fail "$off_track west pins off the M4 tracks"
    }
  }
}

if {$failures == $pin_failures} {
  pass "output pins centred at x = [um $centre] um, west pin centres from y = [um $lowest] to [um $highest] um at [um $narrowest] to [um $widest] um"
}

# ---------------------------------------------------------------- layers
# Signals stay on M1 to M7, in the flow's settings, at the pins and in any
# wires that the router has drawn.
set top_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
set top_level [$top_layer getRoutingLevel]
set limit_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
if {$top_level > $limit_level} {
  fail "the flow routes signals up to $::env(MAX_ROUTING_LAYER)"
}

set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr wired
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
      lappend high [$net getName]
      break
    }
  }
}
if {[llength $high]} {
  fail "[llength $high] signal pins or nets above M7: [lrange $high 0 4]"
} else {
  pass "signals on M1 to $::env(MAX_ROUTING_LAYER) ($wired nets routed)"
}

# ---------------------------------------------------------------- scan flops
# Every flop of the function is a scan flop with its enable on test_se.
# The test clock controller and the reset synchronizer stay plain.
# Repair buffers the enable, so each SE pin is walked back through buffers.
set test_se [[[$block findInst u_test_clocks.u_se_gate] findITerm Y] getNet]
set on_test_se [dict create [$test_se getName] 1]

proc on_test_se {net} {
  global on_test_se
  set name [$net getName]
  if {[dict exists $on_test_se $name]} {
    return [dict get $on_test_se $name]
  }
  set result 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        set input [[$driver findITerm A] getNet]
        set result [expr {$input ne "NULL" && [on_test_se $input]}]
      }
    }
  }
  dict set on_test_se $name $result
  return $result
}

set plain {}
set loose {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  set unscanned [expr {[string match u_test_clocks.* $name] || [string match u_core_reset_sync.* $name]}]
  if {[string match DFF* $master] && !$unscanned} {
    lappend plain $name
  } elseif {[string match SDF* $master]} {
    lappend scan_flops $inst
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![on_test_se $net]} {
      lappend loose $name
    }
  }
}
if {[llength $plain] || [llength $loose]} {
  fail "[llength $plain] plain flops in the function, [llength $loose] scan flops off test_se:\
    [lrange [concat $plain $loose] 0 4]"
} else {
  pass "[llength $scan_flops] scan flops, every one on test_se"
}

# ---------------------------------------------------------------- chains
# A flop's group is the group mux at the root of its clock, found by
# walking back through buffers, inverters and clock gates.
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}

proc group_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $iterm]
    if {$driver eq "NULL"} {
      return -1
    }
    set source [$driver getInst]
    if {[regexp {^u_test_clocks\.u_group_mux(\d)\.u_select$} [$source getName] -> group]} {
      return $group
    }
    set iterm [expr {[$source findITerm CLK] ne "NULL" ? [$source findITerm CLK] : [$source findITerm A]}]
    if {$iterm eq "NULL"} {
      return -1
    }
  }
  return -1
}

# Whether a net leads, through buffers and inverters only, to a scan input,
# a lockup latch's data input or the chain's scan output.
proc reaches_scan_load {net chain depth} {
  if {$net eq "NULL" || $depth > 16} {
    return 0
  }
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$chain\]"] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set pin  [[$iterm getMTerm] getName]
    set kind [[[$iterm getInst] getMaster] getName]
    if {($pin eq "SI" && [string match SDF* $kind]) || ($pin eq "D" && [string match DLL* $kind])} {
      return 1
    }
    if {$pin eq "A" && [regexp {^(BUF|INV|HB)} $kind] &&
        [reaches_scan_load [[[$iterm getInst] findITerm Y] getNet] $chain [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}

if {$stitched == 0} {
  puts "note chains are not stitched yet, so their rules were not checked"
} else {
  # Follow each chain from scan_in to scan_out: flop QN to the next SI,
  # through buffers, inverters and lockup latches.
  set lengths {}
  set groups_seen {}
  set chain_failures $failures
  for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net  [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set group -1
    set latch_group -1
    set ended 0
    set visited {}
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
      if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$chain\]"] >= 0} {
        set ended 1
        break
      }

      # the chain continues at a scan input, a latch, or a repair buffer
      # The last flop's QN also feeds functional gates, so a buffer that
      # drives the chain's scan output wins over any other buffer.
      set next NULL
      foreach iterm [$net getITerms] {
        set pin  [[$iterm getMTerm] getName]
        set kind [[[$iterm getInst] getMaster] getName]
        if {($pin eq "SI" && [string match SDF* $kind]) || ($pin eq "D" && [string match DLL* $kind])} {
          set next $iterm
          break
        }
        if {$pin eq "A" && [regexp {^(BUF|INV|HB)} $kind]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL" &&
              [lsearch -exact [lmap bterm [$output getBTerms] {$bterm getName}] "scan_out\[$chain\]"] >= 0} {
            set next $iterm
            break
          }
          # Repair also buffers the functional loads of a flop's output:
          # only a buffer that leads to a scan input, a latch or the
          # chain's scan output continues the chain.
          if {$next eq "NULL" && [reaches_scan_load $output $chain 0]} {
            set next $iterm
          }
        }
      }
      if {$next eq "NULL" || [dict exists $visited [[$next getInst] getName]]} {
        break
      }
      dict set visited [[$next getInst] getName] 1
      set inst   [$next getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        set flop_group [group_of $inst]
        if {$group >= 0 && $flop_group != $group} {
          if {$flop_group != $group + 1 || $latch_group != $group} {
            fail "chain $chain crosses from group $group to $flop_group at [$inst getName] without a lockup latch on group $group"
          }
        }
        set group $flop_group
        set latch_group -1
        dict set groups_seen $group 1
        incr length
        set net [[$inst findITerm QN] getNet]
      } elseif {[string match DLL* $master]} {
        set latch_group [group_of $inst]
        set net [[$inst findITerm Q] getNet]
      } else {
        set net [[$inst findITerm Y] getNet]
      }
    }
    if {!$ended} {
      fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    }
    lappend lengths $length
  }
  set total [tcl::mathop::+ {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1} {
    fail "chain lengths run from $shortest to $longest flops"
  } elseif {$total != [llength $scan_flops]} {
    fail "the chains hold $total of [llength $scan_flops] scan flops"
  } elseif {[dict size $groups_seen] != 4} {
    fail "the chains cover groups [dict keys $groups_seen], not all four"
  } elseif {$failures == $chain_failures} {
    pass "sixteen chains of $shortest to $longest flops in four groups, lockup latches at every crossing"
  }
}

# ---------------------------------------------------------------- verdict
if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures rules"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
