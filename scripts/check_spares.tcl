# ============================================================================
# check_spares.tcl : spare cells of a stage against their manifest
# ============================================================================
# Run on its own, it reads ODB (or FLOW_DIR/STAGE.odb) and exits 1 on any
# failure. Sourced by save_stage in a flow session, it checks the block in
# memory and stops the stage before the database is written.
#
# A metal change marks a spare that it rewired with an eleventh field "used"
# on its manifest line. Its ties and loads are then free, and a used flop's
# QN keeps its one scan load beside any new ones.

set spare_standalone [expr {[[ord::get_db] getChip] eq "NULL"}]
if {$spare_standalone} {
  if {[info exists ::env(ODB)]} {
    set spare_database $::env(ODB)
  } else {
    set spare_database $::env(FLOW_DIR)/$::env(STAGE).odb
  }
  read_db $spare_database
} else {
  set spare_database "the [expr {[info exists spare_stage] ? $spare_stage : "current"}] session"
}
set spare_manifest [expr {[info exists ::env(SPARES)] ? $::env(SPARES) : "$::env(FLOW_DIR)/spares.txt"}]

namespace eval spare_check {
  variable failures 0
}

proc spare_check::fail {text} {
  variable failures
  incr failures
  if {$failures <= 20} {
    puts "SPARES FAIL $text"
  }
}

proc spare_check::driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc spare_check::loads {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set out {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend out $iterm
    }
  }
  return $out
}

proc spare_check::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Group of a clock pin: back through buffers and inverters to a group mux.
# A clock gate on the way makes the flop gated, which a spare must not be.
proc spare_check::clock_group {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      return "none"
    }
    set inst [$driver getInst]
    if {[regexp {^u_test_clocks\.u_group_mux(\d)\.u_select$} [$inst getName] -> group]} {
      return $group
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return "gated by [$inst getName]"
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return "driven by [$inst getName] ($master)"
    }
    set iterm [$inst findITerm A]
  }
  return "none"
}

proc spare_check::on_test_se {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst getName] eq "u_test_clocks.u_se_gate"} {
      return 1
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set iterm [$inst findITerm A]
  }
  return 0
}

# Whether a load continues a chain: a scan input, a lockup latch, or a
# buffer on the way to one of them or to a scan output port.
proc spare_check::scan_load {iterm depth} {
  set pin    [[$iterm getMTerm] getName]
  set master [[[$iterm getInst] getMaster] getName]
  if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
    return 1
  }
  if {$pin ne "A" || ![regexp {^(BUF|HB)} $master] || $depth > 16} {
    return 0
  }
  set net [[[$iterm getInst] findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  foreach load [loads $net] {
    if {[scan_load $load [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- manifest
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set spare_lines {}
if {![file exists $spare_manifest]} {
  spare_check::fail "manifest $spare_manifest not found"
} else {
  set stream [open $spare_manifest]
  while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[catch {llength $line} count] || !($count == 10 || ($count == 11 && [lindex $line 10] eq "used"))} {
      spare_check::fail "manifest line not understood: $line"
      continue
    }
    lappend spare_lines $line
  }
  close $stream
  if {![llength $spare_lines]} {
    spare_check::fail "manifest $spare_manifest lists no spare cell"
  }
}

set property [odb::dbIntProperty_find $block spare_islands]
set islands [lsort -unique [lmap line $spare_lines {lindex $line 0}]]
if {$property eq "NULL"} {
  spare_check::fail "the block carries no spare islands"
} elseif {[$property getValue] != [llength $islands]} {
  spare_check::fail "the block has [$property getValue] spare islands, the manifest [llength $islands]"
}

# ---------------------------------------------------------------- cells
set listed [dict create]
foreach line $spare_lines {
  dict set listed [lindex $line 1] 1
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
    spare_check::fail "[$inst getName] is not in the manifest"
  }
}

# The pins each island's ties must drive, those of its unused spares, and
# the pins they may drive, every listed one. A used spare can keep some of
# its inputs tied.
set expected [dict create]
set allowed  [dict create]
foreach line $spare_lines {
  lassign $line island name master x y orient status dont_touch group ties used
  foreach {pin level} $ties {
    dict set allowed "$island $level" $name/$pin 1
    if {$used eq ""} {
      dict lappend expected "$island $level" $name/$pin
    }
  }
}

set flops 0
set used_count 0
foreach line $spare_lines {
  lassign $line island name master x y orient status dont_touch group ties used
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    spare_check::fail "$name is missing"
    continue
  }
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    spare_check::fail "$name is $now, listed as $master"
  }
  if {[$inst getLocation] ne [list $x $y]} {
    lassign [$inst getLocation] now_x now_y
    spare_check::fail [format "%s is at (%.3f, %.3f) um, listed at (%.3f, %.3f) um" $name \
      [expr {double($now_x) / $dbu}] [expr {double($now_y) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  if {[$inst getOrient] ne $orient} {
    spare_check::fail "$name is [$inst getOrient], listed $orient"
  }
  if {[$inst getPlacementStatus] ne $status} {
    spare_check::fail "$name is [$inst getPlacementStatus], listed $status"
  }
  if {[$inst isDoNotTouch] != $dont_touch} {
    spare_check::fail "$name has dont_touch [$inst isDoNotTouch], listed $dont_touch"
  }

  # used spares: cell checks only, and a flop's clock, enable and chain
  if {$used ne ""} {
    incr used_count
    if {![string match SDF* $master]} {
      continue
    }
  }

  # tie cells drive their island's unused pins and no pin outside the list
  if {[string match TIE* $master]} {
    set level [expr {[string match TIEHI* $master] ? "high" : "low"}]
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      spare_check::fail "$name drives no net"
      continue
    }
    if {![$net isDoNotTouch]} {
      spare_check::fail "tie net [$net getName] of $name lost dont_touch"
    }
    set want [expr {[dict exists $expected "$island $level"] ? [dict get $expected "$island $level"] : {}}]
    set may  [expr {[dict exists $allowed "$island $level"] ? [dict get $allowed "$island $level"] : {}}]
    set have [lmap iterm [spare_check::loads $net] {spare_check::pin_name $iterm}]
    set missing [lmap pin $want {if {$pin in $have} continue; set pin}]
    set extra   [lmap pin $have {if {[dict exists $may $pin]} continue; set pin}]
    if {[llength $missing]} {
      spare_check::fail "$name misses [llength $missing] listed pins of its island's unused spares: [lsort $missing]"
    }
    if {[llength $extra]} {
      spare_check::fail "$name drives [llength $extra] pins not listed: [lsort $extra]"
    }
    if {[llength [$net getBTerms]]} {
      spare_check::fail "$name drives [llength [$net getBTerms]] ports"
    }
    continue
  }

  # inputs on the island's ties, listed pin by pin
  set tie_nets [dict create]
  foreach level {high low} {
    set tie [$block findInst [format spare_%02d_tie_%s $island $level]]
    if {$tie ne "NULL"} {
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict set tie_nets $level [[$iterm getNet] getName]
        }
      }
    }
  }
  foreach {pin level} [expr {$used eq "" ? $ties : {}}] {
    set iterm [$inst findITerm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || ![dict exists $tie_nets $level] || [$net getName] ne [dict get $tie_nets $level]} {
      spare_check::fail "$name/$pin is not on its island's tie $level"
    }
  }

  if {![string match SDF* $master]} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && ![dict exists $ties $pin]} {
        spare_check::fail "$name/$pin is not tied"
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
          ([llength [spare_check::loads [$iterm getNet]]] || [llength [[$iterm getNet] getBTerms]])} {
        spare_check::fail "$name/$pin drives [[$iterm getNet] getName]"
      }
    }
    continue
  }

  # flops: clocked ungated on their group, on test_se, and in one chain
  incr flops
  set clock [spare_check::clock_group [$inst findITerm CLK]]
  if {$clock ne $group} {
    spare_check::fail "$name clock: [expr {[string is integer $clock] ? "group $clock" : $clock}], listed group $group ungated"
  }
  if {![spare_check::on_test_se [$inst findITerm SE]]} {
    spare_check::fail "$name/SE is not on test_se"
  }
  set si [[$inst findITerm SI] getNet]
  if {[spare_check::driver $si] eq "NULL" && ($si eq "NULL" || ![llength [$si getBTerms]])} {
    spare_check::fail "$name/SI has no driver, so the flop is on no chain"
  }
  set qn [[$inst findITerm QN] getNet]
  set loads [spare_check::loads $qn]
  if {$used ne ""} {
    set chain [llength [lmap load $loads {if {![spare_check::scan_load $load 0]} continue; set load}]]
    if {$qn eq "NULL" || $chain != 1} {
      spare_check::fail "$name/QN has $chain scan loads, not one"
    }
  } elseif {$qn eq "NULL" || [llength $loads] != 1 || [llength [$qn getBTerms]] ||
      ![spare_check::scan_load [lindex $loads 0] 0]} {
    spare_check::fail "$name/QN has [llength $loads] loads, not one scan load"
  }
}

# ---------------------------------------------------------------- verdict
if {$spare_check::failures} {
  puts "SPARES CHECK FAIL: $spare_check::failures [expr {$spare_check::failures == 1 ? "failure" : "failures"}] in $spare_database"
  if {$spare_standalone} {
    exit 1
  }
  utl::error FLW 120 "spare cells differ from [file tail $spare_manifest]"
}
puts "SPARES CHECK PASS: [llength $islands] islands, [llength $spare_lines] cells ($flops flops, $used_count used) as listed, in $spare_database"
