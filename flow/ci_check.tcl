# ============================================================================
# ci_check.tcl : constraints, macros and supplies after global placement
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage $::env(STAGE)

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set errors 0

proc fail {message} {
  utl::warn FLW 10 $message
  incr ::errors
}

# ---------------------------------------------------------------- constraints
# A name that matches nothing shows as an STA warning, which the Makefile
# counts in the log. Unconstrained endpoints are counted here.
read_constraints $::env(MODE_SDC)
check_setup

# Scan inputs that are not stitched yet, and synchronizer inputs that only a
# set_max_delay bounds, are listed by the timer but are not unconstrained.
# So is the first scan input of each chain, behind its scan_in port, which
# the functional and capture constraints cut. Pins are found through the
# timer, since database names escape the brackets of bus bits.
proc from_scan_port {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && $depth < 4 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] &&
        [[$inst findITerm A] getNet] ne "NULL" && [from_scan_port [[$inst findITerm A] getNet] [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $finding 1 end] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] + [llength [lsearch -all -inline \
        [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]] == 0} {
      continue
    }
    if {[get_property $pin lib_pin_name] eq "SI" && [from_scan_port $net 0]} {
      continue
    }
    if {[llength [find_timing_paths -to $pin]]} {
      continue
    }
    fail "unconstrained endpoint $name"
  }
}

# ---------------------------------------------------------------- scan enable
# The functional constraints cut every scan flop's SI check, which holds
# only while each SE pin is a constant 0 there. Shift needs a constant 1.
# Capture cuts SI as well, but leaves the enable free so that its tree is
# timed, so no SE pin may be a constant there. The test modes are read with
# the enable constraints, as in sign-off.
set mode [file rootname [file tail $::env(MODE_SDC)]]
if {$mode ne "func"} {
  read_sdc [file join [file dirname $::env(MODE_SDC)] test_enable.sdc]
}
set expected [dict get {func 0 shift 1 capture X} $mode]
set enables [get_pins -quiet */SE]
set wrong 0
foreach pin $enables {
  if {[sta::pin_sim_logic_value $pin] ne $expected} {
    incr wrong
    if {$wrong <= 5} {
      fail "[get_full_name $pin] is [sta::pin_sim_logic_value $pin], not $expected, in $mode"
    }
  }
}
if {![llength $enables]} {
  fail "no scan enable pin found"
}
utl::report "[llength $enables] scan enables checked in $mode, $wrong not at $expected"

# ---------------------------------------------------------------- macros
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [$box xMax] > [lindex $other_box 0] &&
        [$box yMin] < [lindex $other_box 3] && [$box yMax] > [lindex $other_box 1]} {
      fail "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ---------------------------------------------------------------- supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
# Cells are not on their rows before legalization, so the power grid
# analyser reports every one of them as unconnected here. The grid is held to
# having straps on every layer it uses, and its continuity is judged on the
# routed database by the sign-off grid check.
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {$layer ni $layers} {
      fail "$net has no straps on $layer"
    }
  }
}

if {$errors} {
  utl::error FLW 11 "$errors flow check failures"
}
utl::report "Flow checks passed."
