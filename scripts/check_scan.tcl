# ============================================================================
# check_scan.tcl : scan chain rules on a stitched database
# ============================================================================

if {[[ord::get_db] getChip] == "NULL"} {
  read_db $::env(SCAN_DB)
}
set block [ord::get_db_block]

set group_count 4
set chain_rule  16
set group_limit 0.30
set unscanned   {u_test_clocks.* u_core_reset_sync.*}
set errors      0

# ---------------------------------------------------------------- procs
proc check_fail {text} {
  incr ::errors
  if {$::errors <= 20} {
    puts "error: $text"
  }
}

proc check_clock_group {net} {
  if {$net == "NULL"} {
    return -1
  }
  set name [$net getName]
  if {[info exists ::check_net_group($name)]} {
    return $::check_net_group($name)
  }
  set group -1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[info exists ::check_root_group([$inst getName])]} {
      set group $::check_root_group([$inst getName])
    } elseif {[string match ICG* $master]} {
      set group [check_clock_group [[$inst findITerm CLK] getNet]]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set group [check_clock_group [[$inst findITerm A] getNet]]
    }
  }
  set ::check_net_group($name) $group
  return $group
}

# Scan inputs and ports reached from a net, through any buffers that repair
# put on the link.
proc check_scan_loads {net} {
  set loads {}
  if {$net == "NULL"} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "OUTPUT"} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin == "SI"} {
      lappend loads [list scan $inst]
    } elseif {[string match DLL* $master] && $pin == "D"} {
      lappend loads [list lockup $inst]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      lappend loads {*}[check_scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

# A scan enable pin is on test_se when its net is test_se or is driven by a
# buffer whose input is, as repair buffers the enable's 14,000 loads.
proc check_on_test_se {net} {
  if {$net == "NULL"} {
    return 0
  }
  if {$net == $::test_se} {
    return 1
  }
  set name [$net getName]
  if {[info exists ::check_se_net($name)]} {
    return $::check_se_net($name)
  }
  set result 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set result [check_on_test_se [[$inst findITerm A] getNet]]
    }
  }
  set ::check_se_net($name) $result
  return $result
}

# ---------------------------------------------------------------- anchors
for {set group 0} {$group < $group_count} {incr group} {
  set root [$block findInst u_test_clocks.u_group_mux${group}.u_select]
  if {$root == "NULL"} {
    check_fail "group clock mux $group not found"
  } else {
    set ::check_root_group([$root getName]) $group
  }
}
set se_gate [$block findInst u_test_clocks.u_se_gate]
set test_se [expr {$se_gate == "NULL" ? "NULL" : [[$se_gate findITerm Y] getNet]}]
if {$test_se == "NULL"} {
  check_fail "test_se net not found"
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] != "NULL"} {
  incr chain_count
}
if {$chain_count != $chain_rule} {
  check_fail "$chain_count scan inputs, $chain_rule chains required"
}

# ---------------------------------------------------------------- flops
array set scan_flops {}
set group_total [lrepeat $group_count 0]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set skip 0
  foreach pattern $unscanned {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {[string match SDFH* $master]} {
    if {$skip} {
      check_fail "$name is scanned but must stay plain"
    }
    set scan_flops($name) 0
    if {![check_on_test_se [[$inst findITerm SE] getNet]]} {
      check_fail "SE of $name is not on test_se"
    }
    set group [check_clock_group [[$inst findITerm CLK] getNet]]
    if {$group < 0} {
      check_fail "clock of $name reaches no group clock mux"
    } else {
      lset group_total $group [expr {[lindex $group_total $group] + 1}]
    }
  } elseif {!$skip && [regexp {^(DFF|SDF|DHL|ASYNC)} $master]} {
    check_fail "$name ($master) is not scanned"
  } elseif {!$skip && [string match DLL* $master] && ![string match scan_lockup_* $name]} {
    check_fail "$name ($master) is a latch outside the chains"
  }
}

set total [array size scan_flops]
for {set group 0} {$group < $group_count} {incr group} {
  set count [lindex $group_total $group]
  set share [expr {$total ? double($count) / $total : 0}]
  puts [format "group %d  %6d flops  %5.1f%%" $group $count [expr {100 * $share}]]
  if {$share > $group_limit} {
    check_fail "group $group holds [format %.1f [expr {100 * $share}]]% of the scan flops"
  }
}

# ---------------------------------------------------------------- chains
set lengths {}
set chain_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set loads [check_scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set flops 0
  set latches 0
  set position 0
  set group -1
  set latch_group -1
  set groups {}
  set ended 0

  while {!$ended} {
    if {[llength $loads] != 1} {
      check_fail "chain $chain forks or breaks after position $position: [llength $loads] scan loads"
      break
    }
    lassign [lindex $loads 0] kind item
    switch $kind {
      port {
        if {$item != "scan_out\[$chain\]"} {
          check_fail "chain $chain ends at $item"
        }
        if {$latch_group >= 0} {
          check_fail "chain $chain ends on a lockup latch"
        }
        set ended 1
        continue
      }
      lockup {
        if {$latch_group >= 0} {
          check_fail "chain $chain has two lockup latches in a row at position $position"
        }
        set latch_group [check_clock_group [[$item findITerm CLK] getNet]]
        incr latches
        set output Q
      }
      scan {
        set name [$item getName]
        if {![info exists scan_flops($name)]} {
          check_fail "chain $chain reaches $name, which is not a scan flop"
          break
        }
        if {$scan_flops($name)} {
          check_fail "chain $chain reaches $name a second time"
          break
        }
        set scan_flops($name) 1
        set flop_group [check_clock_group [[$item findITerm CLK] getNet]]
        if {$group >= 0 && $flop_group != $group} {
          if {$flop_group != $group + 1} {
            check_fail "chain $chain crosses from group $group to $flop_group at $name"
          } elseif {$latch_group < 0} {
            check_fail "chain $chain crosses from group $group to $flop_group at $name without a lockup latch"
          } elseif {$latch_group != $group} {
            check_fail "chain $chain crosses from group $group at $name through a latch on group $latch_group"
          }
        } elseif {$latch_group >= 0} {
          check_fail "chain $chain has a lockup latch inside group $flop_group before $name"
        }
        set group $flop_group
        set latch_group -1
        if {[lindex $groups end] != $group} {
          lappend groups $group
        }
        incr flops
        set output QN
      }
    }
    lappend chain_lines "$chain $position $kind [expr {$kind == "lockup" ? [lindex $groups end] : $group}] [$item getName]"
    incr position
    set loads [check_scan_loads [[$item findITerm $output] getNet]]
  }
  lappend lengths $flops
  puts [format "chain %2d  %5d flops  %d lockup latches  groups %s" $chain $flops $latches $groups]
}

if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1} {
    check_fail "chain lengths range from $shortest to $longest"
  }
}
set missing 0
foreach name [array names scan_flops] {
  incr missing [expr {!$scan_flops($name)}]
}
if {$missing > 0} {
  check_fail "$missing scan flops are on no chain"
}

# ---------------------------------------------------------------- chain file
if {[info exists ::env(SCAN_CHAINS)]} {
  set stream [open $::env(SCAN_CHAINS)]
  set written [lsearch -all -inline -not -regexp [split [string trim [read $stream]] "\n"] {^#}]
  close $stream
  if {$written != $chain_lines} {
    check_fail "chain file $::env(SCAN_CHAINS) does not match the database"
  }
}

# ---------------------------------------------------------------- result
if {$errors == 0} {
  puts "SCAN CHECK PASS: $total flops in $chain_count chains"
} else {
  puts "SCAN CHECK FAIL: $errors errors"
  exit 1
}
