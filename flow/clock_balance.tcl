# ============================================================================
# clock_balance.tcl : core_clk trunk repeaters and subtree balancing
# ============================================================================
# Sourced by cts.tcl once the tree is built, with clocks propagated and the
# clock wires estimated on M5.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- trunk
# The tree builder puts its root buffer at the mux cluster and leaves the
# 200 um from the west pin to it on the port's own driver, which cost
# 172 ps and a 312 ps slew. Repeaters every 50 um carry the trunk instead.
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set port [$block findBTerm core_clk]
set trunk [$port getNet]
set pin_box [$port getBBox]
set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set loads {}
foreach iterm [$trunk getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set sum_x 0.0
set sum_y 0.0
foreach iterm $loads {
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set lx [expr {$sum_x / [llength $loads]}]
set ly [expr {$sum_y / [llength $loads]}]
set steps [expr {int((abs($lx - $px) + abs($ly - $py)) / (50.0 * $dbu))}]
set link $trunk
for {set step 1} {$step <= $steps} {incr step} {
  set buffer [odb::dbInst_create $block $trunk_master core_clk_trunk_$step]
  # A net named as its driver made the SPEF's name map give both the same
  # index, and the timer then left the trunk without parasitics.
  set output [odb::dbNet_create $block core_clk_trunk_net_$step]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $output
  set fraction [expr {($step - 0.5) / $steps}]
  $buffer setLocation [expr {round($px + $fraction * ($lx - $px))}] [expr {round($py + $fraction * ($ly - $py))}]
  $buffer setPlacementStatus PLACED
  set link $output
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $link
}
utl::info FLW 50 "core_clk trunk: $steps repeaters to [llength $loads] loads"

# ---------------------------------------------------------------- subtrees
# Each clock gate's subtree is balanced within itself, but the subtrees'
# mean arrivals spread over some 150 ps. Every register is grouped by the
# cell that drives its clock pin, and a group earlier than the 90th
# percentile of all arrivals by more than the window gets delay buffers in
# front of its driver. Moving late drivers up a level loaded the upper nets
# and made the latest registers later still, so only early groups move.
set window      15.0
set step_delay  18.0
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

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

proc clock_input {cell} {
  set ref [get_property $cell ref_name]
  if {[string match ICG* $ref]} {
    return [get_pins [get_full_name $cell]/CLK]
  }
  if {[regexp {^(BUF|HB)} $ref]} {
    return [get_pins [get_full_name $cell]/A]
  }
  return ""
}

set inserted 0
for {set round 1} {$round <= 5} {incr round} {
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
      dict lappend groups [get_full_name $driver] $arrival
    }
  }
  set all [lsort -real $all]
  set target [lindex $all [expr {[llength $all] * 9 / 10}]]
  utl::info FLW 51 [format "round %d: %d registers, %.1f to %.1f ps, 90th percentile %.1f ps" \
    $round [llength $all] [lindex $all 0] [lindex $all end] $target]

  set changes 0
  dict for {name arrivals} $groups {
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    set cell [get_cells $name]
    set input [clock_input $cell]
    if {$input eq ""} {
      continue
    }

    if {$mean < $target - $window} {
      set count [expr {max(1, int(floor(($target - $mean) / $step_delay)))}]
      set inst [sta::sta_to_db_inst $cell]
      set iterm [$inst findITerm [get_property $input lib_pin_name]]
      lassign [$inst getLocation] x y
      for {set i 0} {$i < $count} {incr i} {
        set buffer [odb::dbInst_create $block $delay_master clock_balance_$inserted]
        set net [odb::dbNet_create $block clock_balance_net_$inserted]
        $net setSigType CLOCK
        set upstream [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr inserted
      }
      incr changes
    }
  }
  if {!$changes} {
    break
  }
}
utl::info FLW 52 "clock balance: $inserted delay buffers"
estimate_parasitics -placement
