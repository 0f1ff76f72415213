# ============================================================================
# clock_balance.tcl : clock port trunks and register group balancing
# ============================================================================
# Sourced by cts.tcl once the tree is built, with clocks propagated and the
# clock wires estimated on M5.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- trunks
# The tree builder leaves the clock ports' nets alone, so core_clk runs on
# the port's own driver over some 200 um from the west pin to the muxes
# (172 ps and a 312 ps slew in the first full pass) and test_clk the same
# way to the test clock controller. Each port gets a trunk of strong
# repeaters instead, the first at the pin and one every trunk pitch along
# the line to its loads' centre. The trunk nets and the group roots carry a
# rule of double spacing against coupling; the router keeps clock nets on
# M4 to M7. A double width broke the kit's rule against widths that are
# even multiples of the minimum (M4.W.3, M5.W.3) and left spacing and
# rect-only markers at its via landings.
set trunk_master [[ord::get_db] findMaster \
  [expr {[info exists ::env(TRUNK_CELL)] ? $::env(TRUNK_CELL) : "BUFx16f_ASAP7_75t_SL"}]]
set trunk_pitch [expr {[info exists ::env(TRUNK_PITCH)] ? $::env(TRUNK_PITCH) : 100}]

set clock_rule [[ord::get_db_block] findNonDefaultRule CLOCK_2S]
if {$clock_rule eq "NULL"} {
  create_ndr -name CLOCK_2S -spacing {M4:M7 *2}
}

proc build_trunk {name pitch master} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set port  [$block findBTerm $name]
  set trunk [$port getNet]
  set box   [$port getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$trunk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set lx [expr {$sum_x / [llength $loads]}]
  set ly [expr {$sum_y / [llength $loads]}]
  set steps [expr {max(1, int((abs($lx - $px) + abs($ly - $py)) / ($pitch * $dbu)))}]
  set link $trunk
  # One repeater more than the pitches: the first at the pin and the last
  # at the loads' centre. With the last one a pitch short of the loads, the
  # test_clk trunk drove the controller's 12 registers over 100 um, and their
  # clock pins read 189 ps of slew at TT against 60 in full_03.
  for {set step 1} {$step <= $steps + 1} {incr step} {
    set buffer [odb::dbInst_create $block $master ${name}_trunk_$step]
    # A net named as its driver made the SPEF's name map give both the same
    # index, and the timer then left the trunk without parasitics.
    set output [odb::dbNet_create $block ${name}_trunk_net_$step]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $link
    [$buffer findITerm Y] connect $output
    set fraction [expr {double($step - 1) / $steps}]
    $buffer setLocation [expr {round($px + $fraction * ($lx - $px))}] [expr {round($py + $fraction * ($ly - $py))}]
    $buffer setPlacementStatus PLACED
    set link $output
  }
  # The group muxes are dont_touch, which odb enforces on reconnection too.
  foreach iterm $loads {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $link
    $inst setDoNotTouch $kept
  }
  foreach net [$block getNets] {
    if {[string match ${name}_trunk_net_* [$net getName]]} {
      assign_ndr -ndr CLOCK_2S -net [$net getName]
    }
  }
  utl::info FLW 50 "$name trunk: [expr {$steps + 1}] repeaters to [llength $loads] loads"
}
build_trunk core_clk $trunk_pitch $trunk_master
build_trunk test_clk $trunk_pitch $trunk_master
# The group roots: each mux output and the nets of the tree level below it.
foreach name $group_nets {
  set net [[ord::get_db_block] findNet $name]
  assign_ndr -ndr CLOCK_2S -net $name
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      assign_ndr -ndr CLOCK_2S -net [[[$inst findITerm Y] getNet] getName]
    }
  }
}

# ---------------------------------------------------------------- groups
# Every register is grouped by the cell that drives its clock pin: a clock
# gate, a leaf buffer of a group tree, an SRAM's clock buffer or a delay
# cell of this step. A group earlier than the target by more than the
# window gets a chain of delay cells, in front of its driver when the
# driver serves that group alone, and otherwise after it, for the group's
# registers only, at the centre of each cluster of them (see below). The
# target is the chosen percentile of all arrivals in the first round and
# stays fixed, so that padding cannot raise it; only early groups move,
# since moving late drivers up a level loaded the upper nets and made the
# latest registers later still.
set window      15.0
set cluster_span [expr {30 * $dbu}]
set percentile  [expr {[info exists ::env(BALANCE_PCT)] ? $::env(BALANCE_PCT) : 90}]
set rounds      [expr {[info exists ::env(BALANCE_ROUNDS)] ? $::env(BALANCE_ROUNDS) : 8}]

# Chains are sized on the delays that the timer measures in place, not on a
# table: a BUFx2 counted as 18 ps in full_08, and the single cell put before
# a clock gate of five registers cost 32.7 ps on the routed block, which
# made them the latest flops of the block. A chain is BUFx2 cells and a
# last cell from a ladder of masters, with a drive of four or more where it
# serves more than four pins. The first round puts one cell on each early
# group, the masters of the ladder in turn, so that every master is timed
# where it is used. Each later round takes the median delay of every
# master and resizes each chain that left its group outside the window:
# the chain's own delay plus what the group still lacks (or has too much)
# is met by the count of BUFx2 cells and the last master that come
# nearest.
set light_cells {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL}
set heavy_cells {BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL}
set chain_cell  BUFx2_ASAP7_75t_L

proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

proc clock_input {inst} {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|HB)} $name]} {
    return [$inst findITerm A]
  }
  return ""
}

proc input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc is_delay_cell {inst} {
  return [string match clock_balance_* [$inst getName]]
}

proc ladder_of {inst} {
  return [expr {[input_loads [[$inst findITerm Y] getNet]] > 4 ? "heavy" : "light"}]
}

# The delay cells ahead of a group's registers, first to last: a chain
# ends at their driver itself or at the cell that drives its clock input.
proc delay_cells {inst} {
  set last ""
  if {[is_delay_cell $inst]} {
    set last $inst
  } else {
    set input [clock_input $inst]
    if {$input ne "" && [$input getNet] ne "NULL"} {
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal] && [is_delay_cell [$iterm getInst]]} {
          set last [$iterm getInst]
        }
      }
    }
  }
  set chain {}
  while {$last ne ""} {
    set chain [linsert $chain 0 $last]
    set previous ""
    foreach iterm [[[$last findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [is_delay_cell [$iterm getInst]]} {
        set previous [$iterm getInst]
      }
    }
    set last $previous
  }
  return $chain
}

proc cell_delay {inst} {
  set name [$inst getName]
  return [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}

# count delay cells from the net upstream to the pins given, placed at
# (x, y); the last one of the master given
proc delay_chain {upstream pins count last x y} {
  global inserted chain_cell
  set block [ord::get_db_block]
  set link $upstream
  for {set i 1} {$i <= $count} {incr i} {
    set cell [expr {$i == $count ? $last : $chain_cell}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_balance_$inserted]
    set net [odb::dbNet_create $block clock_balance_net_$inserted]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $link
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set link $net
    incr inserted
  }
  foreach iterm $pins {
    reconnect $iterm $link
  }
}

# The cell leaves its chain, and its loads move to its input net.
proc remove_cell {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      reconnect $iterm $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# A group behind a shared driver can be as wide as its leaf, and the tree
# builder's leaves reach 64 um against the 30 um asked of it. Its registers
# are split by place into clusters no wider than the span, and each cluster
# gets a chain of its own at its centre. In full_09 one BUFx4 after a leaf
# buffer drove eight flops and, 40 um east of them, the two flops of a
# spare island in an SRAM channel. Global routing drew that net out to
# 21.3 fF against 9.9 fF on the estimate, and the spare flops read 84.5 ps
# of clock slew at TT. Clusters are lists of {iterm x y}.
proc clusters_within {pins span} {
  set parts [list [lmap iterm $pins {list $iterm {*}[[$iterm getInst] getLocation]}]]
  set within {}
  while {[llength $parts]} {
    set part  [lindex $parts 0]
    set parts [lrange $parts 1 end]
    set extent [part_extent $part]
    if {$extent <= $span || [llength $part] < 2} {
      lappend within $part
      continue
    }
    set split [cluster_sinks $part [expr {int(ceil(double($extent) / $span))}]]
    if {[llength $split] < 2} {
      set sorted [lsort -real -index 1 $part]
      set half [expr {[llength $part] / 2}]
      set split [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    }
    lappend parts {*}$split
  }
  return $within
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# The count of cells and the last master for a chain whose delay is to
# change by the amount given, as {count master}, count 0 for no chain. A
# master's delay varies with its place (a last BUFx2 from 19 to 46 ps), so
# an existing chain is changed by the difference of the median delays from
# what it has now: cells at the median step of a chain cell, and the median
# of the new last master less that of the old.
proc nearest_chain {change ladder chain} {
  global delays chain_cell
  upvar #0 ${ladder}_cells cells
  set length [llength $chain]
  set current [expr {$length ? [[[lindex $chain end] getMaster] getName] : ""}]
  set best [list $length $current]
  set best_error [expr {abs($change)}]
  if {![dict exists $delays light $chain_cell]} {
    return $best
  }
  set step [dict get $delays light $chain_cell]
  if {$length} {
    set total 0.0
    foreach cell $chain {
      set total [expr {$total + [cell_delay $cell]}]
    }
    if {abs($change + $total) < $best_error} {
      set best [list 0 ""]
      set best_error [expr {abs($change + $total)}]
    }
    set base [expr {[dict exists $delays $ladder $current] ? [dict get $delays $ladder $current] :
                                                             [cell_delay [lindex $chain end]]}]
  }
  foreach master $cells {
    if {![dict exists $delays $ladder $master]} {
      continue
    }
    set swap [expr {[dict get $delays $ladder $master] - ($length ? $base : 0.0)}]
    set count [expr {max(1, $length + int(round(($change - $swap) / $step)) + ($length ? 0 : 1))}]
    set error [expr {abs(($count - max(1, $length)) * $step + $swap - $change)}]
    if {$error < $best_error} {
      set best [list $count $master]
      set best_error $error
    }
  }
  return $best
}

set inserted 0
set split_groups 0
set target ""
for {set round 1} {$round <= $rounds} {incr round} {
  estimate_parasitics -placement

  set groups [dict create]
  set all {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match u_test_clocks.* [get_full_name $cell]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    lappend all $arrival
    set driver [clock_driver $pin]
    if {$driver ne ""} {
      dict lappend groups [get_full_name $driver] [list [sta::sta_to_db_pin $pin] $arrival]
    }
  }
  set all [lsort -real $all]
  if {$target eq ""} {
    set target [lindex $all [expr {min([llength $all] - 1, [llength $all] * $percentile / 100)}]]
  }

  # median delay of every master in place, the BUFx2 from inside chains
  # once there are any
  set measured [dict create]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_delay_cell $inst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set output [[$inst findITerm Y] getNet]
    set inner 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [is_delay_cell [$iterm getInst]]} {
        set inner 1
      }
    }
    dict lappend measured [list [expr {$inner ? "inner" : [ladder_of $inst]}] $master] [cell_delay $inst]
    incr count
  }
  set delays [dict create]
  dict for {key values} $measured {
    lassign $key ladder master
    if {$ladder ne "inner"} {
      dict set delays $ladder $master [median $values]
    }
  }
  if {[dict exists $measured [list inner $chain_cell]]} {
    dict set delays light $chain_cell [median [dict get $measured [list inner $chain_cell]]]
  }
  utl::info FLW 51 [format "round %d: %d registers, %.1f to %.1f ps, target %.1f ps, %d delay cells" \
    $round [llength $all] [lindex $all 0] [lindex $all end] $target $count]

  set added   0
  set resized 0
  set removed 0
  set probe   0
  dict for {name members} $groups {
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 1]}]
    }
    set mean [expr {$sum / [llength $members]}]
    set inst  [sta::sta_to_db_inst [get_cells $name]]
    set chain [delay_cells $inst]
    if {$mean >= $target - $window && ($mean <= $target || ![llength $chain])} {
      continue
    }

    set pins   [lmap member $members {lindex $member 0}]
    set output [[lindex $pins 0] getNet]
    set input  [clock_input $inst]
    set before [expr {$input ne "" && [input_loads $output] == [llength $pins]}]
    set ladder [expr {[llength $chain] ? [ladder_of [lindex $chain end]] :
                      ($before || [llength $pins] <= 4 ? "light" : "heavy")}]
    if {$round == 1} {
      set cells [dict get [list light $light_cells heavy $heavy_cells] $ladder]
      set choice [list 1 [lindex $cells [expr {$probe % [llength $cells]}]]]
      incr probe
    } else {
      set choice [nearest_chain [expr {$target - $window / 2.0 - $mean}] $ladder $chain]
    }
    lassign $choice count master

    if {![llength $chain]} {
      if {$count == 0} {
        continue
      }
      if {$before} {
        delay_chain [$input getNet] [list $input] $count $master {*}[$inst getLocation]
      } else {
        set parts [clusters_within $pins $cluster_span]
        foreach part $parts {
          lassign [centre_of $part] x y
          delay_chain $output [lmap sink $part {lindex $sink 0}] $count $master $x $y
        }
        if {[llength $parts] > 1} {
          incr split_groups
        }
      }
      incr added
      continue
    }

    # The chain keeps its last cell, which drives the group, and grows or
    # shrinks at its head.
    set last [lindex $chain end]
    if {$count == [llength $chain] && [[$last getMaster] getName] eq $master} {
      continue
    }
    if {$count == 0} {
      foreach cell $chain {
        remove_cell $cell
      }
      incr removed
      continue
    }
    if {[[$last getMaster] getName] ne $master} {
      $last swapMaster [[ord::get_db] findMaster $master]
      incr resized
    }
    set length [llength $chain]
    if {$count > $length} {
      set first [lindex $chain 0]
      delay_chain [[$first findITerm A] getNet] [list [$first findITerm A]] [expr {$count - $length}] $chain_cell {*}[$first getLocation]
      incr added
    } elseif {$count < $length} {
      foreach cell [lrange $chain 0 [expr {$length - $count - 1}]] {
        remove_cell $cell
      }
      incr removed
    }
  }
  utl::info FLW 53 "round $round: $added chains added or lengthened, $resized last cells resized, $removed chains shortened or removed"
  if {!($added + $resized + $removed)} {
    break
  }
}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_delay_cell $inst]} {
    incr count
  }
}
utl::info FLW 52 "clock balance: $count delay cells, $split_groups groups split by place"

# ---------------------------------------------------------------- slew guard
# A delay cell whose loads read more than the guard's slew at SS on the
# estimate takes the strongest master of the heavy ladder. The bound is
# some 32 ps at TT, about half the 60 ps limit, because routed wires can
# double a leaf's slew (see the clusters above).
set guard_slew 45.0
set strongest  [[ord::get_db] findMaster [lindex $heavy_cells end]]
estimate_parasitics -placement
set guarded {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_delay_cell $inst] || [$inst getMaster] eq $strongest} {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $guard_slew} {
    lappend guarded [format "%s %.1f ps" [$inst getName] $worst]
  }
}
foreach entry $guarded {
  [[ord::get_db_block] findInst [lindex $entry 0]] swapMaster $strongest
}
utl::info FLW 54 "slew guard: [llength $guarded] delay cells over $guard_slew ps to [$strongest getName] ([join $guarded {, }])"
estimate_parasitics -placement
