# ============================================================================
# eco_edits.tcl : netlist edits of one session, written and replayed
# ============================================================================
# A session that repairs timing in another mode (flow/test_hold.tcl) cannot
# hand its database back to the ECO stage's session, which keeps its own
# open. It writes its edits against the routed database instead, one Tcl
# list a line:
#   net NAME                    a new net
#   inst NAME MASTER X Y        a new cell and its place, in database units
#   master NAME MASTER          a cell of the routed database, resized
#   pin INST PIN NET            a pin whose net is new or changed ("" if none)
#   delete NAME                 a cell of the routed database, removed
#   delnet NAME                 a net of the routed database, removed
# and the ECO stage replays them.

namespace eval eco_edits {}

proc eco_edits::snapshot {block} {
  set cells {}
  set pins  {}
  set nets  {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set cells $name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set pins [list $name [[$iterm getMTerm] getName]] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  foreach net [$block getNets] {
    dict set nets [$net getName] 1
  }
  return [list $cells $pins $nets]
}

proc eco_edits::write {block before file} {
  lassign $before cells pins nets
  set lines {}
  set now_cells {}
  set now_nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    dict set now_nets $name 1
    if {![dict exists $nets $name]} {
      lappend lines [list net $name]
    }
  }
  set pin_lines {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set now_cells $name 1
    set new [expr {![dict exists $cells $name]}]
    if {$new} {
      lassign [$inst getLocation] x y
      lappend lines [list inst $name $master $x $y]
    } elseif {[dict get $cells $name] ne $master} {
      lappend lines [list master $name $master]
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set net [expr {$net eq "NULL" ? "" : [$net getName]}]
      set key [list $name $pin]
      if {$new || ![dict exists $pins $key] || [dict get $pins $key] ne $net} {
        lappend pin_lines [list pin $name $pin $net]
      }
    }
  }
  lappend lines {*}$pin_lines
  dict for {name master} $cells {
    if {![dict exists $now_cells $name]} {
      lappend lines [list delete $name]
    }
  }
  dict for {name one} $nets {
    if {![dict exists $now_nets $name]} {
      lappend lines [list delnet $name]
    }
  }
  set stream [open $file w]
  foreach line $lines {
    puts $stream $line
  }
  close $stream
  utl::info FLW 61 "[llength $lines] edits written to [file tail $file]"
}

proc eco_edits::connect {block iterm net_name} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set old_kept 0
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  if {$net_name ne ""} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 62 "edit names net $net_name, which is not in the database"
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
  }
  $inst setDoNotTouch $kept
}

proc eco_edits::replay {block file} {
  set db [ord::get_db]
  set stream [open $file]
  set lines {}
  while {[gets $stream line] >= 0} {
    if {[string trim $line] ne ""} {
      lappend lines $line
    }
  }
  close $stream
  set counts {net 0 inst 0 master 0 pin 0 delete 0 delnet 0}
  foreach kind {net inst master pin delete delnet} {
    foreach line $lines {
      if {[lindex $line 0] ne $kind} {
        continue
      }
      switch $kind {
        net {
          odb::dbNet_create $block [lindex $line 1]
        }
        inst {
          lassign $line - name master x y
          set cell [odb::dbInst_create $block [$db findMaster $master] $name]
          if {$cell eq "NULL"} {
            utl::error FLW 63 "edit cannot create cell $name of $master"
          }
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
        }
        master {
          lassign $line - name master
          set cell [$block findInst $name]
          set kept [$cell isDoNotTouch]
          $cell setDoNotTouch 0
          $cell swapMaster [$db findMaster $master]
          $cell setDoNotTouch $kept
        }
        pin {
          lassign $line - name pin net
          set cell [$block findInst $name]
          if {$cell eq "NULL"} {
            utl::error FLW 64 "edit names cell $name, which is not in the database"
          }
          eco_edits::connect $block [$cell findITerm $pin] $net
        }
        delete {
          odb::dbInst_destroy [$block findInst [lindex $line 1]]
        }
        delnet {
          odb::dbNet_destroy [$block findNet [lindex $line 1]]
        }
      }
      dict incr counts $kind
    }
  }
  if {[dict get $counts net] + [dict get $counts inst] + [dict get $counts pin] == 0 && [llength $lines]} {
    utl::error FLW 65 "no edit of [file tail $file] could be read"
  }
  utl::info FLW 66 "replayed [file tail $file]: [dict get $counts inst] cells, [dict get $counts net] nets, [dict get $counts pin] pins, [dict get $counts master] resized, [dict get $counts delete] removed"
}
