# ============================================================================
# test_eco.tcl : test-mode hold on the routed ECO database, and its repair
# ============================================================================
# The ECO stage (eco.tcl) repairs shift and capture hold on the routed
# database before its own functional round, so two things reach the
# routed ECO database that its test sessions never timed:
#  - the functional round's edits and their new routes. On full_08 the
#    SRAM clock driver's upsizing rerouted its 19-load clock net, and the
#    leaf buffers behind it were clocked up to 11 ps later at FF;
#  - the true delay of the hold buffers. A session sees the routed net that
#    a buffer splits with the parasitics of the whole net and the new net
#    with none; on full_08 a buffer behind the scan_in[6] port made the
#    path 15 ps faster where the session had counted it slower.
# full_08's sign-off found shift hold at FF of -2.7 ps at
# u_edge.request_slot and -2.3 ps at u_edge.g_slot[0].left_q[203] from
# these two.
#
# This stage extracts the routed ECO database in a session of its own,
# times each test mode at FF and at SS again, one session each
# (flow/test_hold.tcl against 5_3_eco), and places and routes the buffers
# they add in the same way as the ECO stage: new and touched nets are
# stripped and routed in sessions of their own (flow/eco_route.tcl), every
# other net keeps its wires. With no buffer to add, the database goes on
# as it is.

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] eco_edits.tcl]

set here [file dirname [info script]]
set test_margin [expr {[info exists ::env(TEST_HOLD_MARGIN)] ? $::env(TEST_HOLD_MARGIN) : 10}]

# ---------------------------------------------------------------- test sessions
set edits $flow_dir/5_3_test_eco_edits.txt
set spef  $flow_dir/5_3_test_eco_before.spef
file delete -force $edits
set test_cells 0
if {$::env(ECO_ROUNDS) > 0} {
  set ::env(EXTRACT_STAGE) 5_3_eco
  set ::env(EXTRACT_SPEF)  $spef
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    [file join $here extract.tcl] >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    utl::error FLW 90 "no parasitics of 5_3_eco in $spef"
  }
  foreach {mode corner} {shift fast shift slow capture fast capture slow} {
    set ::env(TEST_HOLD_STAGE)  5_3_eco
    set ::env(TEST_HOLD_MODE)   $mode
    set ::env(TEST_HOLD_CORNER) $corner
    set ::env(TEST_HOLD_SPEF)   $spef
    set ::env(TEST_HOLD_EDITS)  $edits
    set ::env(TEST_HOLD_MARGIN) $test_margin
    exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
      [file join $here test_hold.tcl] >@ stdout 2>@ stderr
  }
  set stream [open $edits]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "inst"} {
      incr test_cells
    }
  }
  close $stream
  utl::info FLW 91 "test mode hold on the ECO database: $test_cells cells to add"
} else {
  utl::info FLW 92 "ECO_ROUNDS is 0: the ECO database goes on unrepaired"
}

open_stage 5_3_eco
set block [ord::get_db_block]

if {$test_cells == 0} {
  save_stage 5_3_test_eco
} else {
  # ---------------------------------------------------------------- edits
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins {}
  foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock  M4-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  eco_edits::replay $block $edits

  # Only the new cells move.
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

  # ---------------------------------------------------------------- touched nets
  # A net is routed again when its pins changed or one of its cells is new,
  # resized or moved; every other net keeps its wires.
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
  utl::info FLW 93 "[llength $touched] nets touched, $destroyed of them still wired and stripped here"
  global_route -end_incremental -allow_congestion

  # ---------------------------------------------------------------- route
  # As in the ECO stage: each attempt is a session of its own on the saved
  # database; after DRT-1231 the next attempt routes the named pin's cell's
  # nets too, and a third routes every signal net in the guides.
  global_connect
  set unrouted $flow_dir/5_3_test_eco_unrouted.odb
  write_db $unrouted
  set strip     $touched
  set no_access {}
  set ::env(ECO_ROUTE_DB)      $unrouted
  set ::env(ECO_ROUTE_SAVE)    5_3_test_eco
  set ::env(ECO_ROUTE_STRIP)   $flow_dir/5_3_test_eco_strip.txt
  set ::env(ECO_ROUTE_STATUS)  $flow_dir/5_3_test_eco_route_status.txt
  set ::env(ECO_ROUTE_LENGTHS) $flow_dir/reports/5_3_test_eco_wire_after.csv
  for {set attempt 1} {1} {incr attempt} {
    set stream [open $::env(ECO_ROUTE_STRIP) w]
    puts $stream [join $strip \n]
    close $stream
    file delete -force $::env(ECO_ROUTE_STATUS)
    utl::info FLW 94 "route attempt $attempt: [expr {$strip eq "*" ? "every signal net" : "[llength $strip] nets"}] to route"
    catch {exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
             [file join $here eco_route.tcl] >@ stdout 2>@ stderr}
    if {![file exists $::env(ECO_ROUTE_STATUS)]} {
      utl::error FLW 95 "route attempt $attempt ended without a status"
    }
    set stream [open $::env(ECO_ROUTE_STATUS)]
    set status [string trim [read $stream]]
    close $stream
    if {$status eq "routed"} {
      break
    }
    if {![regexp {^no_access (\S+)$} $status -> pin_name] || $attempt == 3} {
      utl::error FLW 96 "route attempt $attempt: $status"
    }
    lappend no_access $pin_name
    if {$attempt == 2} {
      set strip "*"
      utl::warn FLW 97 "no access point on $pin_name in attempt 2: every signal net is routed again"
      continue
    }
    set cell [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$cell eq "NULL"} {
      utl::error FLW 98 "no cell for $pin_name"
    }
    set added {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $strip} {
        lappend strip [$net getName]
        lappend added [$net getName]
      }
    }
    utl::warn FLW 99 "no access point on $pin_name: its cell's nets [join $added {, }] are routed too"
  }
  utl::info FLW 100 "routed in attempt $attempt[expr {[llength $no_access] ? "; no access point on [join $no_access {, }] before" : ""}]"
  # eco_route.tcl saved the routed database as 5_3_test_eco.odb.
}
