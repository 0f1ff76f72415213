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
# gate, or a leaf buffer of a group tree. A group earlier than the target
# by more than the window gets a chain of small delay cells, in front of
# its driver when the driver serves that group alone, and otherwise after
# it, for the group's registers only, at their centre. The target is the
# chosen percentile of all arrivals in the first round and stays fixed, so
# that padding cannot raise it; only early groups move, since moving late
# drivers up a level loaded the upper nets and made the latest registers
# later still.
set window      15.0
set step_delay  18.0
set percentile  [expr {[info exists ::env(BALANCE_PCT)] ? $::env(BALANCE_PCT) : 90}]
set rounds      [expr {[info exists ::env(BALANCE_ROUNDS)] ? $::env(BALANCE_ROUNDS) : 6}]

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

# A chain of count delay cells from the net upstream to the pins given,
# placed at (x, y); the last cell is a BUFx4 when it drives more than four
# pins.
proc delay_chain {upstream pins count x y} {
  global inserted
  set block [ord::get_db_block]
  set link $upstream
  for {set i 1} {$i <= $count} {incr i} {
    set cell [expr {$i == $count && [llength $pins] > 4 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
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
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $link
    $inst setDoNotTouch $kept
  }
}

set inserted 0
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
  utl::info FLW 51 [format "round %d: %d registers, %.1f to %.1f ps, target %.1f ps" \
    $round [llength $all] [lindex $all 0] [lindex $all end] $target]

  set changes 0
  dict for {name members} $groups {
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 1]}]
    }
    set mean [expr {$sum / [llength $members]}]
    if {$mean >= $target - $window} {
      continue
    }
    # Part of the gap each round: the last cell of a chain also drives the
    # group's load, and a chain cannot be taken back once it overshoots.
    set count [expr {max(1, int(floor(0.6 * ($target - $mean) / $step_delay)))}]
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set pins [lmap member $members {lindex $member 0}]
    set output [[lindex $pins 0] getNet]
    set sinks 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    set input [clock_input $inst]
    if {$input ne "" && $sinks == [llength $pins]} {
      # The driver serves this group alone: the chain goes in front of it.
      lassign [$inst getLocation] x y
      delay_chain [$input getNet] [list $input] $count $x $y
    } else {
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      delay_chain $output $pins $count [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    }
    incr changes
  }
  if {!$changes} {
    break
  }
}
utl::info FLW 52 "clock balance: $inserted delay cells"
estimate_parasitics -placement
