# ============================================================================
# scan_stitch.tcl : scan chains by place, with lockup latches
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set group_count    4
set lockup_master  [$db findMaster DLLx1_ASAP7_75t_L]
set unscanned      {u_test_clocks.* u_core_reset_sync.*}

# ---------------------------------------------------------------- procs
proc scan_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Trace a clock net back through buffers and clock gates to a group mux.
proc scan_clock_group {net} {
  if {$net == "NULL"} {
    return -1
  }
  set name [$net getName]
  if {[info exists ::scan_net_group($name)]} {
    return $::scan_net_group($name)
  }
  set group -1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[info exists ::scan_root_group([$inst getName])]} {
      set group $::scan_root_group([$inst getName])
    } elseif {[string match ICG* $master]} {
      set group [scan_clock_group [[$inst findITerm CLK] getNet]]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set group [scan_clock_group [[$inst findITerm A] getNet]]
    }
  }
  set ::scan_net_group($name) $group
  return $group
}

# Remove a net that lost its last load, with any tie cell or buffer that
# drove only it.
proc scan_release_net {net} {
  if {$net == "NULL" || [$net getBTermCount] > 0 || [$net getITermCount] > 1} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      scan_release_net $input
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
}

proc scan_connect {iterm net} {
  set old [$iterm getNet]
  if {$old != "NULL"} {
    if {[$old getName] == [$net getName]} {
      return
    }
    $iterm disconnect
    scan_release_net $old
  }
  $iterm connect $net
}

# Band width sqrt(3 A / n) minimizes the mean step w / 3 + A / (n w) of a
# serpentine over n flops spread evenly on area A. The bands run across the
# longer side of the group's box, in either order and either first direction.
proc scan_serpentine {flops flip_bands flip_along} {
  set x_min [lindex $flops 0 1]
  set x_max $x_min
  set y_min [lindex $flops 0 2]
  set y_max $y_min
  foreach flop $flops {
    lassign $flop inst x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set width  [expr {max($x_max - $x_min, 1)}]
  set height [expr {max($y_max - $y_min, 1)}]
  set pitch  [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
  set last   [expr {int(max($width, $height) / $pitch)}]

  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    if {$width >= $height} {
      set band [expr {int(($x - $x_min) / $pitch)}]
      set along $y
    } else {
      set band [expr {int(($y - $y_min) / $pitch)}]
      set along $x
    }
    if {$flip_bands} {
      set band [expr {$last - $band}]
    }
    if {($band + $flip_along) % 2} {
      set along [expr {-$along}]
    }
    lappend keyed [list $band $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_place_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - $height, $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- anchors
for {set group 0} {$group < $group_count} {incr group} {
  set root [$block findInst u_test_clocks.u_group_mux${group}.u_select]
  if {$root == "NULL"} {
    utl::error DFT 901 "group clock mux u_test_clocks.u_group_mux${group}.u_select not found"
  }
  set ::scan_root_group([$root getName]) $group
}

set se_gate [$block findInst u_test_clocks.u_se_gate]
if {$se_gate == "NULL"} {
  utl::error DFT 902 "shift enable gate u_test_clocks.u_se_gate not found"
}
set test_se [[$se_gate findITerm Y] getNet]

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] != "NULL"} {
  incr chain_count
}
if {$chain_count == 0 || [$block findBTerm "scan_out\[[expr {$chain_count - 1}]\]"] == "NULL"} {
  utl::error DFT 903 "scan_in and scan_out ports do not pair up"
}

# ---------------------------------------------------------------- scan flops
# Plain flops outside the test clock controller and the reset synchronizer
# would be left out of every chain, so they stop the flow.
array set group_flops {}
set plain {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set skip 0
  foreach pattern $unscanned {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {[string match scan_lockup_* $name]} {
    utl::error DFT 905 "chains are already stitched"
  }
  if {[string match SDFH* $master]} {
    if {$skip} {
      utl::error DFT 904 "$name is scanned but must stay plain"
    }
    set group [scan_clock_group [[$inst findITerm CLK] getNet]]
    if {$group < 0} {
      utl::error DFT 906 "clock of $name reaches no group clock mux"
    }
    set box [$inst getBBox]
    lappend group_flops($group) [list $inst \
      [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  } elseif {!$skip && [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    lappend plain $name
  }
}
if {[llength $plain] > 0} {
  utl::error DFT 907 "[llength $plain] flops are not scanned, first [lindex $plain 0]"
}

set total 0
for {set group 0} {$group < $group_count} {incr group} {
  if {![info exists group_flops($group)]} {
    utl::error DFT 908 "group $group holds no scan flop"
  }
  incr total [llength $group_flops($group)]
}
for {set group 0} {$group < $group_count} {incr group} {
  set count [llength $group_flops($group)]
  utl::info DFT 910 [format "group %d  %6d flops  %5.1f%%" $group $count [expr {100.0 * $count / $total}]]
  if {$count > 0.30 * $total} {
    utl::warn DFT 911 "group $group holds more than 30% of the scan flops"
  }
}

# ---------------------------------------------------------------- order
# Inside a group the chain takes one clock gate's registers at a time, by
# place, so that chain neighbours share a branch of the tree and their
# scan hold needs no buffer. Ungated registers are cut into square tiles.
# Group 0 starts nearest the scan inputs, every later group and every
# later gate nearest the end of the one before it.
set tile [expr {20 * [$block getDbUnitsPerMicron]}]

proc scan_clock_gate {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc scan_nearest {flops end_x end_y} {
  set best ""
  foreach variant {{0 0} {0 1} {1 0} {1 1}} {
    set candidate [scan_serpentine $flops {*}$variant]
    lassign [lindex $candidate 0] inst x y
    set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
    if {[llength $best] == 0 || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set pin [[$block findBTerm "scan_in\[0\]"] getBBox]
set end_x [$pin xMin]
set end_y [$pin yMin]
set order {}
set gate_count 0
for {set group 0} {$group < $group_count} {incr group} {
  set clusters [dict create]
  foreach flop $group_flops($group) {
    lassign $flop inst x y
    set key [scan_clock_gate $inst]
    if {$key eq ""} {
      set key "tile [expr {$x / $tile}] [expr {$y / $tile}]"
    }
    dict lappend clusters $key $flop
  }

  set centres {}
  dict for {key flops} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
      set sum_x [expr {$sum_x + [lindex $flop 1]}]
      set sum_y [expr {$sum_y + [lindex $flop 2]}]
    }
    set count [llength $flops]
    lappend centres [list $key [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
  }
  incr gate_count [llength $centres]

  foreach centre [scan_nearest $centres $end_x $end_y] {
    set best [scan_nearest [dict get $clusters [lindex $centre 0]] $end_x $end_y]
    foreach flop $best {
      lappend order [list [lindex $flop 0] $group]
    }
    lassign [lindex $best end] inst end_x end_y
  }
}
utl::info DFT 916 "$gate_count clock gates and tiles visited in order"

# ---------------------------------------------------------------- chains
set port_buffer ""
if {![info exists ::env(DONT_BUFFER_PORTS)] || !$::env(DONT_BUFFER_PORTS)} {
  set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
}

set chain_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) \
                                                       : "$::env(RESULTS_DIR)/scan_chains.txt"}]
file mkdir [file dirname $chain_file]
set out [open $chain_file w]
puts $out "# chain position kind group instance"

set base  [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set next  0
set latches 0
set dbu [$block getDbUnitsPerMicron]
set wire_length 0.0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set members [lrange $order $next [expr {$next + $length - 1}]]
  incr next $length

  # No chain ends on a spare flop. A chain's last flop drives the link to
  # its scan output port on the west edge, which the test net stage's slew
  # repair sizes up, and a spare keeps the master of its manifest. The
  # chain's last functional flop of the same group takes the end instead.
  if {[string match spare_* [[lindex $members end 0] getName]]} {
    set end_group [lindex $members end 1]
    set swap -1
    for {set k [expr {[llength $members] - 1}]} {$k >= 0} {incr k -1} {
      lassign [lindex $members $k] candidate group
      if {$group != $end_group} {
        break
      }
      if {![string match spare_* [$candidate getName]]} {
        set swap $k
        break
      }
    }
    if {$swap < 0} {
      utl::error DFT 917 "chain $chain ends on spare flops with no other flop of group $end_group before them"
    }
    set members [concat [lreplace $members $swap $swap] [list [lindex $members $swap]]]
    utl::info DFT 918 "chain $chain ends on [[lindex $members end 0] getName] in place of a spare flop"
  }

  # scan input
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set link [$in_port getNet]
  if {$link == "NULL"} {
    set link [odb::dbNet_create $block scan_in_$chain]
    $in_port connect $link
  }
  if {$port_buffer != ""} {
    set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$chain]
    set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm A] connect $link
    [$buffer findITerm Y] connect $buffered
    set pin [$in_port getBBox]
    scan_place_near $buffer [$pin xMin] [$pin yMin]
    set link $buffered
  }

  set position 0
  set previous ""
  set previous_group [lindex $members 0 1]
  foreach member $members {
    lassign $member inst group

    # lockup latch on the earlier group's clock, beside its last flop
    if {$group != $previous_group} {
      if {$group != $previous_group + 1} {
        utl::error DFT 912 "chain $chain jumps from group $previous_group to $group"
      }
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_${previous_group}]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $link
      set link [odb::dbNet_create $block scan_lockup_${chain}_${previous_group}_q]
      [$latch findITerm Q] connect $link
      set location [$previous getLocation]
      scan_place_near $latch [lindex $location 0] [lindex $location 1]
      puts $out "$chain $position lockup $previous_group [$latch getName]"
      incr position
      incr latches
    }

    scan_connect [$inst findITerm SE] $test_se
    scan_connect [$inst findITerm SI] $link
    puts $out "$chain $position scan $group [$inst getName]"
    incr position

    if {$previous != ""} {
      set a [$previous getLocation]
      set b [$inst getLocation]
      set wire_length [expr {$wire_length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }

    set link [[$inst findITerm QN] getNet]
    if {$link == "NULL"} {
      set link [odb::dbNet_create $block scan_out_[$inst getName]]
      [$inst findITerm QN] connect $link
    }
    set previous $inst
    set previous_group $group
  }

  # scan output: reuse a port buffer that the flow placed, else add one
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$out_port getNet]
  set driver NULL
  if {$port_net != "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver != "NULL" && [string match BUF* [[$driver getMaster] getName]]
      && [$port_net getITermCount] == 1} {
    scan_connect [$driver findITerm A] $link
  } else {
    if {$port_net != "NULL"} {
      $out_port disconnect
      scan_release_net $port_net
    }
    if {$port_buffer != ""} {
      set port_net [$block findNet [$out_port getName]]
      if {$port_net == "NULL"} {
        set port_net [odb::dbNet_create $block [$out_port getName]]
      }
      $out_port connect $port_net
      set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
      [$buffer findITerm A] connect $link
      [$buffer findITerm Y] connect $port_net
      set pin [$out_port getBBox]
      scan_place_near $buffer [$pin xMin] [$pin yMin]
    } else {
      $out_port connect $link
    }
  }

  utl::info DFT 913 [format "chain %2d  %5d flops  groups %s" $chain $length \
    [lsort -unique -integer [lmap member $members {lindex $member 1}]]]
}
close $out

global_connect

utl::info DFT 914 [format "%d flops in %d chains of %d to %d, %d lockup latches, %.0f um of links" \
  $total $chain_count $base [expr {$base + ($extra > 0)}] $latches [expr {$wire_length / $dbu}]]
utl::info DFT 915 "chain order written to $chain_file"
