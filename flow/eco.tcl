# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage 5_2_route

# ---------------------------------------------------------------- router markers
# The clock rule's double width on M5 left rect-only markers at the via
# landings of three trunk nets. Every net that the router's report names
# loses its wires and its non-default rule here, and the detailed route
# below routes it again in the guides that it keeps.
set marked {}
set stream [open $flow_dir/reports/5_2_route_drc.rpt]
while {[gets $stream line] >= 0} {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni $marked} {
      lappend marked $name
    }
  }
}
close $stream
utl::info FLW 28 "router markers on [llength $marked] nets: [join $marked {, }]"

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) {slow fast}
source [file join [file dirname [info script]] keep_test_clocks.tcl]
# Parasitics come from a session of its own (flow/extract.tcl) on the saved
# database and are loaded into each timing corner by name: extract_parasitics
# in this session would drop the detailed router's patches from the
# database that this stage saves, and parasitics left to the session's
# default reach one corner only.
set ::extract_script [file join [file dirname [info script]] extract.tcl]
set ::test_hold_script [file join [file dirname [info script]] test_hold.tcl]
set ::eco_route_script [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] eco_edits.tcl]
proc extract_both_corners {stage} {
  global flow_dir
  set spef $flow_dir/5_3_eco_extracted.spef
  set ::env(EXTRACT_STAGE) $stage
  set ::env(EXTRACT_SPEF)  $spef
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::extract_script >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
extract_both_corners 5_2_route
foreach name $marked {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 29 "marked net $name is not in the database"
  }
  $net setNonDefaultRule NULL
  odb::dbWire_destroy [$net getWire]
}

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
utl::info FLW 20 [format "routed: setup %.1f ps, hold %.1f ps" $setup $hold]
report_tns

# ---------------------------------------------------------------- clock gates
# A clock gate high in its group tree sees the clock long before the
# registers that drive its enable (about 140 ps for the sequencer's context
# gates on route_01), and repair_timing cannot win that back in the enable
# logic. Where an enable misses setup and the gate's own registers are
# clocked earlier than the mean of all core_clk registers, clock buffers go
# in front of the gate's clock pin: one for each step of the miss, no more
# than max_buffers, and never so many that the gate's registers would be
# clocked later than that mean.

namespace eval clock_gate_enable {
  variable buffer BUFx4_ASAP7_75t_L
}

proc clock_gate_enable::register_pins {net} {
  set out {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend out {*}[register_pins [$output getNet]]
      }
    } elseif {![string match ICG* $master]} {
      lappend out "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $out
}

proc clock_gate_enable::mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival ne "" && $arrival > 0} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc clock_gate_enable::run {step max_buffers {margin 0.0}} {
  variable buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set failing {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
    if {$slack ne "" && $slack < $margin} {
      lappend failing [list $inst $slack]
    }
  }
  if {![llength $failing]} {
    utl::info FLW 40 "clock gate enables: none below $margin ps of setup slack"
    return 0
  }

  set all {}
  foreach pin [all_registers -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] &&
        "core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend all [get_full_name $pin]
    }
  }
  set target [mean_arrival $all]

  set inserted 0
  foreach item $failing {
    lassign $item inst slack
    set name [$inst getName]
    set mean [mean_arrival [register_pins [[$inst findITerm GCLK] getNet]]]
    set count [expr {min($max_buffers, int(ceil(($margin - $slack) / $step)))}]
    if {$mean ne ""} {
      set count [expr {min($count, int(floor(($target - $mean) / $step)))}]
    }
    set count [expr {max($count, 0)}]
    utl::info FLW 41 [format "%s: enable slack %.1f ps, registers %.1f ps against %.1f ps, %d buffers" \
      $name $slack [expr {$mean eq "" ? 0 : $mean}] $target $count]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set net [get_name [get_nets -of_objects [get_pins $name/CLK]]]
      insert_buffer -buffer_cell $buffer -net $net -load_pins [get_pins $name/CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_gate_enable_$inserted -net_name clock_gate_enable_net_$inserted
      incr inserted
    }
  }
  utl::info FLW 42 "clock gate enables: $inserted buffers"
  return $inserted
}

# ---------------------------------------------------------------- SRAM clock feed
# Each SRAM's clock buffer sits at its pin and is fed from the tree level
# above the leaves nearest to it (cts.tcl). In full_08 six of them hung on
# one BUFx12 net that also fed 12 leaves, with the farthest 171 um from its
# driver: the SRAM clock of u_source.u_bank3 came 82 ps after that driver's
# output, the latest of all sinks, and the skew of the routed block read
# 80.7 ps against 80. Where an SRAM clock pin is later than every flop's,
# the driver that feeds its clock buffer is upsized to the strongest clock
# buffer (7.7 ps earlier at that SRAM on the routed parasitics).
proc sram_clock_drivers {} {
  set block [ord::get_db_block]
  set latest_flop 0.0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
      set latest_flop [expr {max($latest_flop, [get_property $pin arrival_max_rise])}]
    }
  }
  set drivers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    if {$arrival <= $latest_flop} {
      continue
    }
    set buffer [$block findInst [$inst getName]_clock_buffer]
    if {$buffer eq "NULL"} {
      utl::error FLW 45 "[$inst getName] has no clock buffer of its own"
    }
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [[$driver getMaster] getName] ne "BUFx16f_ASAP7_75t_SL" &&
          [$driver getName] ni $drivers} {
        lappend drivers [$driver getName]
      }
    }
    utl::info FLW 46 [format "%s clock at %.1f ps, latest flop at %.1f ps" [$inst getName] $arrival $latest_flop]
  }
  return $drivers
}

# ---------------------------------------------------------------- round
# Detailed wire length of every net, in um, from the router's own report.
proc route_lengths {file} {
  suppress_message GRT 240
  report_wire_length -net * -detailed_route -file $file
  unsuppress_message GRT 240
  return [read_lengths $file]
}

proc read_lengths {file} {
  set lengths {}
  set stream [open $file]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 4} {
      dict set lengths [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $stream
  return $lengths
}

proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# ---------------------------------------------------------------- test modes
# Shift and capture hold are repaired on placement parasitics before the
# route, at FF only; extracted routing then took up to 52 ps of that at
# sign-off (full_03). Each test mode is repaired here again at FF and at SS,
# each in a session of its own on the routed database and its extracted
# parasitics (flow/test_hold.tcl), in turn, each session starting from the
# edits of those before it. The edits are replayed into this session in the
# round below and routed with its own.
set test_edits  $flow_dir/5_3_eco_test_edits.txt
set test_margin [expr {[info exists ::env(TEST_HOLD_MARGIN)] ? $::env(TEST_HOLD_MARGIN) : 10}]
set test_cells  0
file delete -force $test_edits
if {$::env(ECO_ROUNDS) > 0} {
  foreach {mode corner} {shift fast shift slow capture fast capture slow} {
    set ::env(TEST_HOLD_MODE)   $mode
    set ::env(TEST_HOLD_CORNER) $corner
    set ::env(TEST_HOLD_SPEF)   $flow_dir/5_3_eco_extracted.spef
    set ::env(TEST_HOLD_EDITS)  $test_edits
    set ::env(TEST_HOLD_MARGIN) $test_margin
    exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
      $::test_hold_script >@ stdout 2>@ stderr
  }
  set stream [open $test_edits]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "inst"} {
      incr test_cells
    }
  }
  close $stream
  utl::info FLW 67 "test mode hold: $test_cells cells to add"
}

set saved 0
# Only cells that repair adds or resizes may move. Their nets, and every net
# whose pins changed, lose their wires and are routed again. Every other net
# keeps its wires and the router's patches. The detailed router leaves routed
# nets alone in its first three passes and reroutes them only around its
# markers after that, but each pass still visits every gcell of the die.
if {$::env(ECO_ROUNDS) == 0} {
  utl::info FLW 23 "ECO_ROUNDS is 0: the routed database goes on unrepaired"
} elseif {$setup < 0 || $hold < 0 || $test_cells > 0} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins {}
  foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  set lengths_before [route_lengths $flow_dir/reports/5_3_eco_wire_before.csv]
  set routed_before  [routed_nets]

  global_route -start_incremental
  if {$test_cells > 0} {
    eco_edits::replay $block $test_edits
  }
  clock_gate_enable::run 20.0 4

  # The upsized drivers may move, and their nets are routed again.
  foreach name [sram_clock_drivers] {
    replace_cell [get_cells $name] BUFx16f_ASAP7_75t_SL
    dict unset before $name
    utl::info FLW 47 "$name upsized to BUFx16f_ASAP7_75t_SL"
  }

  # Three pins read up to 330 ps of slew against 320 at SS on full_08's
  # routed block (a scan input and a lane register's output net).
  repair_design -slew_margin 0 -cap_margin 0
  repair_timing -setup -setup_margin 5 -repair_tns 100
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5
  utl::info FLW 24 "after repair: [routed_nets] of $routed_before nets still routed"

  # placement of new and resized cells
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # touched nets
  # The incremental global route strips the wires of the nets that repair
  # changes as it goes, so most of them are bare already.
  set touched {}
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins $name] ||
                       [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set old [expr {[dict exists $before [$inst getName]] ? [dict get $before [$inst getName]] : ""}]
        if {$old ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
          set changed 1
          break
        }
      }
    }
    if {!$changed} {
      continue
    }
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  set added 0
  foreach name $touched {
    if {![dict exists $pins $name]} {
      incr added
    }
  }
  utl::info FLW 21 "[llength $touched] nets touched ($added new), $destroyed of them still wired and stripped here"
  set stream [open $flow_dir/reports/5_3_eco_touched.txt w]
  puts $stream [join $touched \n]
  close $stream

  # The detailed routes use more of some gcells than global routing allows
  # itself, so the incremental global route ends congested (GRT-0116) and
  # the detailed router resolves it.
  global_route -end_incremental -allow_congestion
  set routed [routed_nets]
  utl::info FLW 25 "before detailed routing: $routed nets keep their wires, [llength $touched] to route"

  # The route runs in sessions of its own (flow/eco_route.tcl) on this
  # database, saved here unrouted. Its detailed route can stop with DRT-1231
  # on a pin of a net that was not touched: the router reroutes such a net
  # around its markers but has found access points only for the pins of
  # the nets that it was given (a scan flop's SE pin on full_08, ten minutes
  # in). The next attempt then strips the nets of every cell so named as
  # well; a third strips every signal net and routes the whole block in the
  # guides that global routing left. No fourth is made.
  global_connect
  set unrouted $flow_dir/5_3_eco_unrouted.odb
  write_db $unrouted
  set strip     $touched
  set no_access {}
  set ::env(ECO_ROUTE_DB)      $unrouted
  set ::env(ECO_ROUTE_STRIP)   $flow_dir/5_3_eco_strip.txt
  set ::env(ECO_ROUTE_STATUS)  $flow_dir/5_3_eco_route_status.txt
  set ::env(ECO_ROUTE_LENGTHS) $flow_dir/reports/5_3_eco_wire_after.csv
  for {set attempt 1} {1} {incr attempt} {
    set stream [open $::env(ECO_ROUTE_STRIP) w]
    puts $stream [join $strip \n]
    close $stream
    file delete -force $::env(ECO_ROUTE_STATUS)
    utl::info FLW 74 "route attempt $attempt: [expr {$strip eq "*" ? "every signal net" : "[llength $strip] nets"}] to route"
    catch {exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
             $::eco_route_script >@ stdout 2>@ stderr}
    if {![file exists $::env(ECO_ROUTE_STATUS)]} {
      utl::error FLW 75 "route attempt $attempt ended without a status"
    }
    set stream [open $::env(ECO_ROUTE_STATUS)]
    set status [string trim [read $stream]]
    close $stream
    if {$status eq "routed"} {
      break
    }
    if {![regexp {^no_access (\S+)$} $status -> pin_name] || $attempt == 3} {
      utl::error FLW 76 "route attempt $attempt: $status"
    }
    lappend no_access $pin_name
    if {$attempt == 2} {
      set strip "*"
      utl::warn FLW 77 "no access point on $pin_name in attempt 2: every signal net is routed again"
      continue
    }
    set cell [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$cell eq "NULL"} {
      utl::error FLW 78 "no cell for $pin_name"
    }
    set added {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $strip} {
        lappend strip [$net getName]
        lappend added [$net getName]
      }
    }
    utl::warn FLW 48 "no access point on $pin_name: its cell's nets [join $added {, }] are routed too"
  }
  utl::info FLW 79 "routed in attempt $attempt[expr {[llength $no_access] ? "; no access point on [join $no_access {, }] before" : ""}]"

  # wire length
  set lengths_after [read_lengths $::env(ECO_ROUTE_LENGTHS)]
  set total_before 0.0
  set total_after  0.0
  dict for {name length} $lengths_before {
    set total_before [expr {$total_before + $length}]
  }
  dict for {name length} $lengths_after {
    set total_after [expr {$total_after + $length}]
  }
  set touched_before 0.0
  set touched_after  0.0
  foreach name $touched {
    if {[dict exists $lengths_before $name]} {
      set touched_before [expr {$touched_before + [dict get $lengths_before $name]}]
    }
    if {[dict exists $lengths_after $name]} {
      set touched_after [expr {$touched_after + [dict get $lengths_after $name]}]
    }
  }
  utl::info FLW 26 [format "wire length: %.1f um before, %.1f um after (%+.1f um)" \
    $total_before $total_after [expr {$total_after - $total_before}]]
  utl::info FLW 27 [format "wire length of the %d touched nets: %.1f um before, %.1f um after" \
    [llength $touched] $touched_before $touched_after]

  # eco_route.tcl saved the routed database as 5_3_eco.odb; this session
  # holds the same netlist unrouted and reads the routed parasitics.
  set saved 1
  extract_both_corners 5_3_eco
  utl::info FLW 22 [format "after ECO: setup %.1f ps, hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Without a repair round, the marked nets are routed on their own.
if {!$saved && [llength $marked]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock  M4-$::env(MAX_ROUTING_LAYER)
  detailed_route \
    -output_drc $flow_dir/reports/5_3_eco_drc.rpt \
    -or_seed 42 \
    -verbose 1
  save_stage 5_3_eco
  set saved 1
  extract_both_corners 5_3_eco
  utl::info FLW 22 [format "after rerouting the marked nets: setup %.1f ps, hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

if {!$saved} {
  save_stage 5_3_eco
}
