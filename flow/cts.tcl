# ============================================================================
# cts.tcl : group clock muxes, core_clk trunk and group trees
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage 3_place
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- mux cluster
# The four group muxes and the test clock controller sit together at the
# centre of the band below the macro row, so that core_clk and the group
# clocks leave every group's tree from one point.
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + $band_top) / 2}]

set spread [expr {4 * $dbu}]
set index 0
foreach inst [$block getInsts] {
  if {![string match u_test_clocks.* [$inst getName]]} {
    continue
  }
  set column [expr {$index % 6}]
  set row    [expr {$index / 6}]
  $inst setLocation [expr {$centre_x + ($column - 3) * $spread}] [expr {$centre_y + ($row - 2) * $spread / 4}]
  $inst setPlacementStatus PLACED
  incr index
}
utl::info FLW 1 [format "%d test clock cells at (%.1f, %.1f) um" $index \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

# The group buffers' input nets are kept from repair, so their drivers
# follow them into the cluster: one left behind loaded 51.7 fF.
# The same nets also feed the controller's functional logic (the shift
# enable and phase decode), two gates some way off. Kept from repair, the
# INVx1 that drives them saw 39 fF and 497 ps of slew after the tree of
# the fourth pass, and that edge is the group clock in shift and capture:
# its delay differed by up to 70 ps between groups at SS, and a capture
# path from in_data, budgeted against group 0, missed hold by 48.6 ps
# into group 2 at sign-off in full_03. The functional loads move to a net
# of their own behind a buffer, so the group clock's inverter drives the
# group buffer alone; the new net is free for repair.
# The shift enable gate's controller input is kept the same way: its INVx1
# stood by a gate at the west edge, 190 um from the enable gate, and read
# 490 ps of slew at SS at sign-off in full_05. Every signal input of the
# group buffers and the enable gate is treated so, save the static
# test_mode net, which has repeaters of its own below.
set side_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set side_count 0
foreach inst [$block getInsts] {
  if {![string match u_test_clocks.u_group_buffer* [$inst getName]] &&
      [$inst getName] ne "u_test_clocks.u_se_gate"} {
    continue
  }
  foreach input [$inst getITerms] {
    set net [$input getNet]
    if {![$input isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK" ||
        [string match *_buffered* [$net getName]]} {
      continue
    }
    set pin [[$input getMTerm] getName]
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    set side {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setLocation $x [expr {$y - 4 * $height}]
        [$iterm getInst] setPlacementStatus PLACED
      } elseif {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
        lappend side $iterm
      }
    }
    if {![llength $side]} {
      continue
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set buffer [odb::dbInst_create $block $side_master [$inst getName]_${pin}_side]
    set output [odb::dbNet_create $block [$inst getName]_${pin}_side_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x [expr {$y - 5 * $height}]
    $buffer setPlacementStatus PLACED
    foreach iterm $side {
      set load [$iterm getInst]
      set load_kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $output
      $load setDoNotTouch $load_kept
    }
    $net setDoNotTouch $kept
    incr side_count [llength $side]
  }
}
utl::info FLW 5 "group clock and enable gate drivers: $side_count functional loads moved behind their own buffers"

# ---------------------------------------------------------------- clock gates
# A gate placed by timing alone can sit far from its registers, and one
# gate drove registers 130 um apart. Each gate's registers are split into
# clusters no wider than the span below and of at most max_load registers,
# a clone of the gate drives every cluster after the first, and each gate
# goes to its cluster's centre. A gate then drives its registers without a
# tree of its own: a subtree below a gate took three buffer levels (some
# 106 ps) on the latest path of the trial trees.
# A gate drives at most 12 registers. At 24, gates of 12 to 24 compact
# registers read 52 to 60 ps of clock slew at TT on the placement
# estimate, and extraction added up to 13 ps (179 pins over the 60 ps
# limit on the fifth pass's routed block). On the same placed database,
# 12 gave 7 register clock pins over 45 ps (at most 48.2) against 597,
# 1,468 clones against 682 (+297 um2 at the tree stage), and a tree of
# 384.7 to 422.0 ps against 394.3 to 442.4 ps at the estimate; 16 gave
# 395.4 to 450.9 ps.
set span        [expr {30 * $dbu}]
set min_cluster 8
set max_load    [expr {[info exists ::env(MAX_GATE_LOAD)] ? $::env(MAX_GATE_LOAD) : 12}]

proc cluster_sinks {sinks count} {
  set axis [expr {[lindex [lsort -real -index 1 $sinks] end 1] - [lindex [lsort -real -index 1 $sinks] 0 1] >=
                  [lindex [lsort -real -index 2 $sinks] end 2] - [lindex [lsort -real -index 2 $sinks] 0 2] ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set size [expr {double([llength $sorted]) / $count}]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    set part [lrange $sorted [expr {int($i * $size)}] [expr {int(($i + 1) * $size) - 1}]]
    lappend centres [centre_of $part]
  }
  for {set round 0} {$round < 8} {incr round} {
    set members [lrepeat $count {}]
    foreach sink $sinks {
      set best 0
      set best_distance ""
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs([lindex $sink 1] - $cx) + abs([lindex $sink 2] - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $sink]]
    }
    set members [lmap part $members {if {[llength $part]} {set part} continue}]
    set count [llength $members]
    set centres [lmap part $members {centre_of $part}]
  }
  return $members
}

proc part_extent {sinks} {
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  return [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
}

proc centre_of {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  if {![llength $sinks]} {
    continue
  }

  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
  set count [expr {max(min(int(ceil($width / $span)), max(1, [llength $sinks] / $min_cluster)),
                       int(ceil(double([llength $sinks]) / $max_load)))}]
  set parts [expr {$count > 1 ? [cluster_sinks $sinks $count] : [list $sinks]}]
  # The clustering can leave a part above the load cap, or wider than the
  # span; such a part is split again. Parts up to 80 um wide were left in
  # the fifth pass, and all 179 register clock pins over the 60 ps clock
  # slew limit at TT on its routed block sat behind the 17 gates that drove
  # them (61 to 91 ps).
  set capped {}
  while {[llength $parts]} {
    set part  [lindex $parts 0]
    set parts [lrange $parts 1 end]
    set size  [llength $part]
    set extent [part_extent $part]
    if {($size > $max_load || $extent > $span) && $size > 1} {
      set split [cluster_sinks $part [expr {max(int(ceil(double($size) / $max_load)), int(ceil($extent / $span)))}]]
      if {[llength $split] < 2} {
        set axis [expr {[lindex [lsort -real -index 1 $part] end 1] - [lindex [lsort -real -index 1 $part] 0 1] >=
                        [lindex [lsort -real -index 2 $part] end 2] - [lindex [lsort -real -index 2 $part] 0 2] ? 1 : 2}]
        set sorted [lsort -real -index $axis $part]
        set split [list [lrange $sorted 0 [expr {$size / 2 - 1}]] [lrange $sorted [expr {$size / 2}] end]]
      }
      set parts [concat $parts $split]
    } else {
      lappend capped $part
    }
  }
  set parts $capped

  set index 0
  foreach part $parts {
    # The gate's drive follows its load: ICGx4 above 6 registers, ICGx5
    # above 12 (a higher MAX_GATE_LOAD only). ICGx8DC drives twice as hard
    # as ICGx4, but its clock pin loads 6.4 fF against 2.35, and with it
    # above 14 registers the tree reached 464 ps on the estimate.
    set size [llength $part]
    set master [[ord::get_db] findMaster [expr {$size > 12 ? "ICGx5_ASAP7_75t_SL" :
                                                $size > 6  ? "ICGx4_ASAP7_75t_SL" : "ICGx2_ASAP7_75t_SL"}]]
    set driver $gate
    if {$index > 0} {
      set driver [odb::dbInst_create $block $master "[$gate getName]_clone_$index"]
      foreach pin {CLK ENA SE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_clone_$index"]
      $net setSigType CLOCK
      [$driver findITerm GCLK] connect $net
      foreach sink $part {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      incr clones
    } else {
      set kept [$gate isDoNotTouch]
      $gate setDoNotTouch 0
      $gate swapMaster $master
      $gate setDoNotTouch $kept
    }
    lassign [centre_of $part] cx cy
    $driver setLocation [expr {round($cx - [$master getWidth] / 2.0)}] [expr {round($cy - [$master getHeight] / 2.0)}]
    $driver setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 2 "[llength $gates] clock gates at their registers' centres, $clones clones added"
detailed_placement

# ---------------------------------------------------------------- trees
# The muxes keep their cells, but the tree builder must reconnect their
# outputs, so they lose dont_touch for this step.
set muxes [get_cells u_test_clocks.u_group_mux*.u_select]
unset_dont_touch $muxes

# Clock wires run on M5 and above, whose resistance is well below the
# platform's estimate for clock nets.
set_wire_rc -clock -layer M5

# Leaves serve at most 10 sinks within 30 um, and long tree wires get a
# buffer every 50 um: with the defaults (clusters of 50 um) a leaf 114 um
# from its driver saw a 190 ps input slew and came 60 ps after the rest.
# Each mux output is the root of its group's tree, whose sinks are the
# ungated registers, the SRAM clock pins and the clock gates. The trunk from
# the west pin to the muxes is built by clock_balance.tcl, and the gates'
# registers hang on the gates directly, so only the four group nets are
# given to the tree builder. Its latency balancer, which pads the earlier
# sinks with delay buffers up to the latest (111 BUFx12 in the second full
# pass, some 130 ps on a path), is off: the balancing step below pads only
# early groups, with small cells, to a fixed target.
set group_nets {}
foreach mux $muxes {
  set inst [sta::sta_to_db_inst $mux]
  lappend group_nets [[[$inst findITerm Y] getNet] getName]
}

# An SRAM's clock pin loads 25 fF. The tree builder put four of them and a
# leaf buffer on one BUFx12, whose registers then came 220 ps after the
# rest. The SRAMs leave their nets for the tree build, and each comes back
# after it on a buffer of its own (see SRAM clocks below).
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend srams [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -clk_nets [join $group_nets " "] \
  -sink_clustering_size 10 \
  -sink_clustering_max_diameter 30 \
  -distance_between_buffers 50 \
  -no_insertion_delay

set_dont_touch $muxes

# ---------------------------------------------------------------- tree nets
# The tree builder's dummy loads are cells with an unconnected output.
proc is_dummy {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Buffers on the net whose outputs drive loads of their own, dummy loads
# apart.
proc tree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && ![is_dummy [$load getInst]]} {
        lappend buffers $inst
        break
      }
    }
  }
  return $buffers
}

# The nets of one group's tree, from the mux output down to the leaves.
proc tree_nets {root} {
  set tree {}
  set queue [list [[ord::get_db_block] findNet $root]]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend tree $net
    foreach buffer [tree_buffers $net] {
      lappend queue [[$buffer findITerm Y] getNet]
    }
  }
  return $tree
}

# Nets one level above the leaves: they drive a buffer whose own net
# drives no further buffer.
proc leaf_parents {root} {
  set parents {}
  foreach net [tree_nets $root] {
    foreach buffer [tree_buffers $net] {
      if {![llength [tree_buffers [[$buffer findITerm Y] getNet]]]} {
        lappend parents $net
        break
      }
    }
  }
  return $parents
}

# Estimated load of a net (pins and wire), fF.
proc net_load {net} {
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net] != 1} {
    utl::error FLW 6 "no timing net for [$net getName]"
  }
  return [expr {[$sta_net capacitance [sta::cmd_scene] max] * 1e15}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# No branch of a tree carries more than this load on one buffer. The level
# above the leaves of group 3 in full_08 drove 17 leaf buffers and 64 fF
# from one BUFx12 on the routed block, and its farthest leaf's input
# switched 51 ps after the driver's output, with 162 ps of slew. The reach
# is the tree builder's distance between buffers.
set branch_limit 50.0
set reach [expr {50 * $dbu}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- SRAM clocks
# Each SRAM gets a BUFx12 at its clock pin. The SRAMs of one group whose
# pins face one channel share a branch of their own: a copy of a driver one
# level above the leaves, on that driver's input, at the mouth of the
# channel below the macro row, so that the long wire up the channel loads
# no branch of registers. Hung on that level, nearest pin first, all six
# SRAMs of group 1 in full_08 shared one BUFx12 with 12 leaves, 171 um from
# the farthest, and their clocks came up to 11 ps after the latest flop on
# the routed block. Hung there by load and distance in a trial, two still
# came 17 ps after it at global routing, where their net's wire was drawn
# out over the macro. The new wire also makes every register below the
# copied driver's input later, so the copy is taken, among the drivers
# within twice the reach of the mouth whose input net stays within the
# branch limit, from the one whose registers are earliest at their latest.
# The nearest one alone put two branches above the group's latest leaves
# in a trial, 9 ps later on the estimate.
set sram_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set wire_load   [expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e15 / 1e6}]
set mouth_y     [expr {$band_top - 2 * [$sram_master getHeight]}]
set added [dict create]

proc input_load {master} {
  return [get_property [get_lib_pins */[$master getName]/A] capacitance]
}

# Latest clock arrival at the registers below a net, ps.
proc latest_below {net} {
  set latest 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set latest [expr {max($latest, [latest_below [$output getNet]])}]
        }
      }
    } else {
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {$arrival ne ""} {
        set latest [expr {max($latest, $arrival)}]
      }
    }
  }
  return $latest
}

# The driver to copy for a branch at the point, as {driver distance load},
# distance in um.
proc branch_feed {parents point} {
  global added branch_limit wire_load dbu reach
  lassign $point px py
  set best {}
  set near {}
  foreach net $parents {
    set driver [net_driver $net]
    set input [[$driver findITerm A] getNet]
    lassign [inst_centre $driver] x y
    set distance [expr {double(abs($x - $px) + abs($y - $py)) / $dbu}]
    set wire $distance
    foreach iterm [$input getITerms] {
      lassign [inst_centre [$iterm getInst]] x y
      set wire [expr {min($wire, double(abs($x - $px) + abs($y - $py)) / $dbu)}]
    }
    set load [expr {[net_load $input] + $wire_load * $wire + [input_load [$driver getMaster]]}]
    if {[dict exists $added [$input getName]]} {
      set load [expr {$load + [dict get $added [$input getName]]}]
    }
    if {$load > $branch_limit} {
      continue
    }
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $driver $distance $load]
    }
    if {$distance <= 2.0 * $reach / $dbu} {
      set latest [latest_below $input]
      if {![llength $near] || $latest < [lindex $near 3]} {
        set near [list $driver $distance $load $latest]
      }
    }
  }
  return [expr {[llength $near] ? [lrange $near 0 2] : $best}]
}

# SRAM pins by group, west to east, and those with no macro between them
set macro_centres {}
foreach sram $srams {
  set box [[lindex $sram 0] getBBox]
  lappend macro_centres [expr {([$box xMin] + [$box xMax]) / 2}]
}
set pins [dict create]
foreach sram $srams {
  lassign $sram inst group
  set box [[$inst findITerm clk] getBBox]
  dict lappend pins $group [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {group members} $pins {
  set parents [expr {[lsearch -exact $group_nets $group] < 0 ? {} : [leaf_parents $group]}]
  set clusters {}
  set cluster {}
  foreach member [lsort -integer -index 1 $members] {
    set between 0
    foreach centre $macro_centres {
      if {[llength $cluster] && $centre > [lindex $cluster end 1] && $centre < [lindex $member 1]} {
        set between 1
      }
    }
    if {$between} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $member
  }
  lappend clusters $cluster

  foreach cluster $clusters {
    set first [lindex $cluster 0 0]
    if {[lsearch -exact $group_nets $group] < 0} {
      set source [$block findNet $group]
      set where "on $group"
    } else {
      set mouth [list [expr {round([tcl::mathop::+ {*}[lmap member $cluster {lindex $member 1}]] / double([llength $cluster]))}] $mouth_y]
      set feed [branch_feed $parents $mouth]
      if {![llength $feed]} {
        utl::error FLW 7 "[$first getName]: no net of $group has room for an SRAM clock branch within $branch_limit fF"
      }
      lassign $feed driver distance load
      set input [[$driver findITerm A] getNet]
      dict set added [$input getName] [expr {$load - [net_load $input]}]
      set master [$driver getMaster]
      set branch [odb::dbInst_create $block $master [$first getName]_clock_branch]
      set source [odb::dbNet_create $block [$first getName]_clock_branch_net]
      $source setSigType CLOCK
      [$branch findITerm A] connect $input
      [$branch findITerm Y] connect $source
      $branch setLocation [expr {[lindex $mouth 0] - [$master getWidth] / 2}] [lindex $mouth 1]
      $branch setPlacementStatus PLACED
      set where [format "on a copy of %s at the channel, %.1f um from it, %.1f fF on %s" \
        [$driver getName] $distance $load [$input getName]]
    }
    foreach member $cluster {
      lassign $member inst pin_x pin_y
      set buffer [odb::dbInst_create $block $sram_master [$inst getName]_clock_buffer]
      set net [odb::dbNet_create $block [$inst getName]_clock]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      [$inst findITerm clk] connect $net
      $buffer setLocation $pin_x $pin_y
      $buffer setPlacementStatus PLACED
    }
    utl::info FLW 4 "[join [lmap member $cluster {[lindex $member 0] getName}] {, }]: clock buffers $where"
  }
}

# ---------------------------------------------------------------- branches
# A branch over the load limit, or one level above the leaves with a leaf
# out of reach of its driver, is split by place into clusters of at most
# twice the reach across: the driver keeps the first cluster and moves to
# its centre, and a copy of the driver on the same input serves each other
# cluster from its centre. Splitting at the reach itself split ten more
# branches in a trial, whose copies drew out the wires of the level above
# and made its latest leaves 4 ps later on the estimate. Splitting shortens
# the wire as well as the load, where a stronger driver (BUFx16f) would
# leave the wire, the part of the delay that the placement estimate gets
# least right (the group 3 branch above read 38 ps on the estimate and
# 51 ps routed). A branch whose leaves lie together but away from its
# driver keeps one cluster, and its driver moves toward their centre until
# the farthest is within reach: one of full_08's group 1 drove nine leaves
# 40 to 90 um to its west, and its farthest leaf came 31 ps after the
# driver's output on the estimate (34 ps routed). Upper levels keep their
# places, since the tree builder balanced their branches.
set moved {}

# The point on the way from a driver to the centre of its loads where the
# farthest load comes within reach. A driver moved the whole way in a
# trial drew its input wire out by as much, and read 72 ps of input slew.
proc toward_reach {sinks from to reach} {
  lassign $from fx fy
  lassign $to tx ty
  for {set step 0} {$step <= 20} {incr step} {
    set x [expr {$fx + ($tx - $fx) * $step / 20.0}]
    set y [expr {$fy + ($ty - $fy) * $step / 20.0}]
    set far 0
    foreach sink $sinks {
      set far [expr {max($far, abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y))}]
    }
    if {$far <= $reach} {
      break
    }
  }
  return [list $x $y]
}
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  set branches {}
  foreach group $group_nets {
    set parents [leaf_parents $group]
    foreach net [tree_nets $group] {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![llength [tree_buffers $net]] ||
          [$net getName] in $moved} {
        continue
      }
      lassign [inst_centre $driver] dx dy
      set sinks {}
      set far 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_dummy [$iterm getInst]]} {
          lassign [inst_centre [$iterm getInst]] x y
          lappend sinks [list $iterm $x $y]
          set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
        }
      }
      set load [net_load $net]
      if {$load > $branch_limit || ($far > $reach && $net in $parents)} {
        set count [expr {max(int(ceil($load / $branch_limit)), int(ceil(double([part_extent $sinks]) / (2 * $reach))))}]
        lappend branches [list $net $driver $sinks $count $load $far]
      }
    }
  }
  if {![llength $branches]} {
    break
  }
  foreach branch $branches {
    lassign $branch net driver sinks count load far
    set parts [expr {$count > 1 ? [cluster_sinks $sinks $count] : [list $sinks]}]
    set input [[$driver findITerm A] getNet]
    set master [$driver getMaster]
    set index 0
    foreach part $parts {
      set buffer $driver
      if {$index > 0} {
        set buffer [odb::dbInst_create $block $master [$driver getName]_split_$index]
        set output [odb::dbNet_create $block [$net getName]_split_$index]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        foreach sink $part {
          [lindex $sink 0] disconnect
          [lindex $sink 0] connect $output
        }
        lappend moved [$output getName]
      }
      lassign [centre_of $part] cx cy
      if {[llength $parts] == 1} {
        lassign [toward_reach $part [inst_centre $driver] [list $cx $cy] $reach] cx cy
      }
      $buffer setLocation [expr {round($cx - [$master getWidth] / 2.0)}] [expr {round($cy - [$master getHeight] / 2.0)}]
      $buffer setPlacementStatus PLACED
      incr index
    }
    lappend moved [$net getName]
    utl::info FLW 8 [format "%s: %.1f fF, farthest load %.1f um, %d branches" \
      [$net getName] $load [expr {double($far) / $dbu}] [llength $parts]]
  }
}

# ---------------------------------------------------------------- static test nets
# test_mode and scan_en run from the west pins to the mux cluster, whose
# cells the tree builder has just moved. Repeaters every 50 um, and one
# buffer at the centre of the far loads, keep their slew within the limit.
proc buffer_static_net {name} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set net    [$block findNet $name]

  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] dx dy
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {[$iterm isInputSignal] && abs($x - $dx) + abs($y - $dy) > 40 * $dbu} {
      lappend far $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {![llength $far]} {
    return 0
  }
  set fx [expr {$sum_x / [llength $far]}]
  set fy [expr {$sum_y / [llength $far]}]
  set steps [expr {int((abs($fx - $dx) + abs($fy - $dy)) / (50.0 * $dbu)) + 1}]

  set link $net
  for {set step 1} {$step <= $steps} {incr step} {
    set buffer [odb::dbInst_create $block $master ${name}_repeater_$step]
    set output [odb::dbNet_create $block ${name}_repeated_$step]
    [$buffer findITerm A] connect $link
    [$buffer findITerm Y] connect $output
    set fraction [expr {double($step) / $steps}]
    $buffer setLocation [expr {round($dx + $fraction * ($fx - $dx))}] [expr {round($dy + $fraction * ($fy - $dy))}]
    $buffer setPlacementStatus PLACED
    set link $output
  }
  # The mux selects and the enable gate are dont_touch, which odb enforces
  # on reconnection too.
  foreach iterm $far {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $link
    $inst setDoNotTouch $kept
  }
  utl::info FLW 3 "$name: [llength $far] far loads behind $steps buffers"
  return $steps
}
buffer_static_net test_mode_buffered
buffer_static_net scan_en_buffered

set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement
check_placement -verbose
report_design_area

save_stage 4_1_cts
