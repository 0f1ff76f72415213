# ============================================================================
# ir_estimate.tcl : static IR drop estimate before detailed routing
# ============================================================================

foreach name {DATABASE BUMPS IR_ESTIMATE_DIR PLATFORM_DIR LIB_FILES DRIVER_LIB MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set out  $::env(IR_ESTIMATE_DIR)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set root [file normalize [file join [file dirname [info script]] ..]]
set sdc_files [list $root/constraints/func.sdc $root/constraints/scan.sdc]

foreach file [concat $::env(DATABASE) $::env(BUMPS) $::env(LIB_FILES) $::env(DRIVER_LIB) \
                     $::env(MACRO_LIBS) $sdc_files $spef] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
}
file mkdir $out
file delete -force {*}[glob -nocomplain $out/VDD.* $out/VSS.*]

# ---------------------------------------------------------------- design
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_db $::env(DATABASE)
foreach lib [concat $::env(LIB_FILES) $::env(DRIVER_LIB) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
foreach sdc $sdc_files {
  read_sdc $sdc
}
set block [ord::get_db_block]
puts "database     $::env(DATABASE)"

# ---------------------------------------------------------------- parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis. These are the extraction rules' values, in the units of setRC.
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3

set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} elseif {$guided > 0} {
  estimate_parasitics -global_routing
  set parasitics "global routes of $guided nets"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "parasitics   $parasitics"

# ---------------------------------------------------------------- activity
# No workload runs before the final netlist, so every input port and
# register output (SRAM read data included) toggles 0.05 times a core_clk
# cycle. On release 1.0 this gives the cells about the power that the
# functional workload drew at sign-off. Estimates compare only at one rate.
set toggle_rate 0.05
set_power_activity -input -activity $toggle_rate
set_power_activity -pins [all_registers -edge_triggered -output_pins] -activity $toggle_rate
puts "activity     $toggle_rate a core_clk cycle on inputs and register outputs"

# ---------------------------------------------------------------- power
report_power -digits 4

# Each SRAM is counted at the specification's 4 mW in place of its Liberty
# power, which is about 1.3 mW at this rate.
set macro_watts 0.004
set scene [sta::cmd_scene]
set macros {}
set macro_liberty 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
    set macro_liberty [expr {$macro_liberty + [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]}]
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_watts
  }
}
if {[llength $macros] == 0} {
  error "no SRAM macro in $::env(DATABASE)"
}
set total [expr {[lindex [sta::design_power $scene] 3] - $macro_liberty + [llength $macros] * $macro_watts}]
puts [format "power        %.2f mW (%d SRAMs at %.1f mW, cells %.2f mW)" [expr {1e3 * $total}] \
        [llength $macros] [expr {1e3 * $macro_watts}] [expr {1e3 * ($total - [llength $macros] * $macro_watts)}]]

# ---------------------------------------------------------------- bumps
# Each bump is a pad of 16 um square, and its sources are the points of its
# own rail's M9 straps under the pad. A pad that misses every strap would be
# moved to the nearest node without a word, so it stops the run here.
set bump_size 16.0
set dbu  [$block getDbUnitsPerMicron]
set half [expr {round($bump_size / 2 * $dbu)}]

foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set bumps($net)   0
  set covered($net) 0
  set source($net)  [open $out/$net.vsrc w]
}

set supply 0.63
set voltage(VDD) $supply
set voltage(VSS) 0
set stream [open $::env(BUMPS)]
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3 || ![info exists straps([lindex $line 0])]
      || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
    error "bump line '$line' is not 'VDD|VSS x_um y_um'"
  }
  lassign $line net x y
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  set hits 0
  foreach strap $straps($net) {
    lassign $strap x0 y0 x1 y1
    if {$x0 < $cx + $half && $x1 > $cx - $half && $y0 < $cy + $half && $y1 > $cy - $half} {
      incr hits
    }
  }
  if {$hits == 0} {
    error "$net bump at $x $y um covers no $net M9 strap"
  }
  puts $source($net) "$x,$y,$bump_size,$voltage($net)"
  incr bumps($net)
  incr covered($net) $hits
}
close $stream

foreach net {VDD VSS} {
  close $source($net)
  if {$bumps($net) == 0} {
    error "no $net bump in $::env(BUMPS)"
  }
  puts "bumps        $net $bumps($net) over $covered($net) M9 straps"
}

# ---------------------------------------------------------------- IR drop
set_pdnsim_net_voltage -net VDD -voltage $voltage(VDD)
set_pdnsim_net_voltage -net VSS -voltage $voltage(VSS)

foreach net {VDD VSS} {
  tee -variable report [list analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv]
  if {![regexp {Total power\s+:\s+(\S+) W} $report -> grid_power]
      || ![regexp {Worstcase IR drop:\s+(\S+) V} $report -> drop]} {
    error "no IR report for $net"
  }
  if {abs($grid_power - $total) > 0.01 * $total} {
    error "$net analysis carries [format %.2f [expr {1e3 * $grid_power}]] mW, not [format %.2f [expr {1e3 * $total}]] mW"
  }

  # The report rounds to three digits, so the figure is the worst cell
  # terminal of the voltage file. An SRAM holds the worst point of the
  # estimate, while sign-off's worst VSS point was a clock buffer beside
  # one, so the worst standard cell is printed as well.
  set stream [open $out/$net.voltage.csv]
  gets $stream
  set worst ""
  set worst_cell ""
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set cell_drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$worst eq "" || $cell_drop > [lindex $worst 0]} {
      set worst [list $cell_drop $inst $x $y]
    }
    if {$inst ni $macros && ($worst_cell eq "" || $cell_drop > [lindex $worst_cell 0])} {
      set worst_cell [list $cell_drop $inst $x $y]
    }
  }
  close $stream
  if {$worst eq "" || $worst_cell eq "" || $drop <= 0 || [lindex $worst 0] <= 0} {
    error "no IR drop figure for $net"
  }
  lassign $worst cell_drop inst x y
  puts [format "IR ESTIMATE  %s %.2f mV %.3f%% of %.2f V at %s (%.1f, %.1f) um" \
          $net [expr {1e3 * $cell_drop}] [expr {100 * $cell_drop / $supply}] $supply $inst $x $y]
  lassign $worst_cell cell_drop inst x y
  puts [format "IR ESTIMATE  %s %.2f mV %.3f%% in standard cells at %s (%.1f, %.1f) um" \
          $net [expr {1e3 * $cell_drop}] [expr {100 * $cell_drop / $supply}] $inst $x $y]
}
