# ============================================================================
# read_timing.tcl : slack, slew and capacitance of one mode and corner
# ============================================================================
# Test clocks are divided from test_clk, and with both corners in one
# session a divided clock gets the slow latency up to its divider at the
# fast corner too, so each session loads one corner.

source [file join [file dirname [info script]] .. flow open.tcl]

set mode   $::env(READ_MODE)
set corner $::env(READ_CORNER)
if {$mode ni {func shift capture} || $corner ni {slow fast typical}} {
  utl::error FLW 80 "mode $mode or corner $corner unknown"
}
open_stage $::env(STAGE)

# The flow's stages load slow and fast views only. The typical corner is
# read here for the clock slew limit, which the specification sets at TT.
set ::clock_tree_built 1
if {$corner eq "typical"} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib [concat $::env(TYPICAL_LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_liberty $::env(DRIVER_LIB)
  read_sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
  if {[stitched]} {
    read_sdc $::env(SCAN_SDC)
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  read_constraints [file join [file dirname [info script]] .. constraints $mode.sdc] $corner
}
if {$mode ne "func"} {
  read_sdc [file join [file dirname [info script]] .. constraints test_enable.sdc]
}
if {$mode eq "shift"} {
  source [file join [file dirname [info script]] .. flow shift_gates.tcl]
}
source [file join [file dirname [info script]] .. flow keep_test_clocks.tcl]

# ---------------------------------------------------------------- parasitics
# Extracted parasitics where a SPEF is given, else the global routes that
# the database keeps.
if {[info exists ::env(READ_SPEF)] && $::env(READ_SPEF) ne ""} {
  read_spef $::env(READ_SPEF)
  set parasitics "SPEF [file tail $::env(READ_SPEF)]"
} else {
  estimate_parasitics -global_routing
  set parasitics "global routes"
}

# ---------------------------------------------------------------- slack
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]

# ---------------------------------------------------------------- shift enable tree
# Capture leaves test_se free, so its tree is timed there against the dead
# period (test_enable.sdc). Delays count from shift_mode_q's clock pin.
set tree_lines {}
if {$mode eq "capture"} {
  set shift_mode [get_cells {u_test_clocks.shift_mode_q$*}]
  set clock_pin [get_pins -of_objects $shift_mode -filter "lib_pin_name == CLK"]
  set enable_gate [get_pins u_test_clocks.u_se_gate/Y]
  foreach side {max min} {
    set launch [get_property $clock_pin arrival_${side}_rise]
    set ends [find_timing_paths -from $shift_mode -through $enable_gate -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
      utl::error FLW 82 "no $side path through the shift enable tree in capture"
    }
    array unset loads
    foreach end $ends {
      set pin  [$end pin]
      set cell [get_cells -of_objects $pin]
      set ref  [get_property $cell ref_name]
      if {[string match fakeram* $ref]} {
        set kind "SRAM pin"
      } elseif {[get_property $pin lib_pin_name] ne "SE"} {
        set kind "other pin"
      } elseif {[string match ICG* $ref]} {
        set kind "clock gate SE"
      } else {
        set kind "scan flop SE"
      }
      set delay [expr {[$end data_arrival_time] * 1e12 - $launch}]
      set slack [expr {[$end slack] * 1e12}]
      if {![info exists loads($kind)]} {
        set loads($kind) [list 0 $delay [get_full_name $pin] $delay [get_full_name $pin] $slack]
      }
      lassign $loads($kind) count early early_pin late late_pin worst
      if {$delay < $early} {
        set early $delay
        set early_pin [get_full_name $pin]
      }
      if {$delay > $late} {
        set late $delay
        set late_pin [get_full_name $pin]
      }
      set loads($kind) [list [incr count] $early $early_pin $late $late_pin [expr {min($worst, $slack)}]]
    }
    foreach kind [lsort [array names loads]] {
      lassign $loads($kind) count early early_pin late late_pin worst
      lappend tree_lines [format "  enable tree %s, %d %s: %.1f ps at %s to %.1f ps at %s, worst slack %.1f ps" \
        $side $count $kind $early $early_pin $late $late_pin $worst]
    }
  }
}

# ---------------------------------------------------------------- slew and capacitance
set se_slew 0.0
set se_pin ""
foreach pin [get_pins -hierarchical */SE] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set slew [get_property $pin slew_max]
    if {$slew > $se_slew} {
      set se_slew $slew
      set se_pin [get_full_name $pin]
    }
  }
}
if {$se_pin eq ""} {
  utl::error FLW 81 "no clock gate SE pin found"
}

# ---------------------------------------------------------------- clock slew
set clock_pins [all_registers -clock_pins]
set over_45 0
set over_60 0
set clock_slew 0.0
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  set clock_slew [expr {max($clock_slew, $slew)}]
  if {$slew > 45.0} {
    incr over_45
  }
  if {$slew > 60.0} {
    incr over_60
  }
}

utl::report [format "%s %s %s on %s: setup %.1f ps, hold %.1f ps" \
  $::env(STAGE) $mode $corner $parasitics $setup $hold]
utl::report [format "  clock gate SE: worst slew %.1f ps at %s" $se_slew $se_pin]
utl::report [format "  register clock pins: %d, worst slew %.1f ps, %d over 45 ps, %d over 60 ps" \
  [llength $clock_pins] $clock_slew $over_45 $over_60]
foreach line $tree_lines {
  utl::report $line
}
report_check_types -max_slew -max_capacitance
report_check_types -max_slew -max_capacitance -violators
