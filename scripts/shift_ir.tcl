# ============================================================================
# shift_ir.tcl : shift power and static IR drop of VDD and VSS
# ============================================================================

set out $::env(SHIFT_IR_DIR)

# ---------------------------------------------------------------- design
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_db $::env(DATABASE)
foreach lib [concat $::env(LIB_FILES) $::env(DRIVER_LIB) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_sdc $::env(SHIFT_SDC)

# ---------------------------------------------------------------- parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis. These are the extraction rules' values, in the units of setRC.
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3

if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- activity
# Generated clock periods are set before the dump is checked against them.
sta::update_generated_clks
read_vcd -scope shift_activity_tb/dut $out/shift.vcd
report_activity_annotation

# ---------------------------------------------------------------- power
report_power -digits 4

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend macros [$inst getName]
  }
}
puts "macros [llength $macros]"
report_power -instances [get_cells $macros] -digits 6

# ---------------------------------------------------------------- bumps
# Each bump is a pad of 16 um square, and its sources are the points of its
# own rail's M9 straps under the pad. A pad that misses every strap would be
# moved to the nearest node without a word, so it stops the run here.
set bump_size 16.0
set dbu [$block getDbUnitsPerMicron]
set half [expr {round($bump_size / 2 * $dbu)}]

foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set count($net) 0
  set source($net) [open $out/$net.vsrc w]
}

set voltage(VDD) $::env(SUPPLY)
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
  set hit 0
  foreach strap $straps($net) {
    lassign $strap x0 y0 x1 y1
    if {$x0 < $cx + $half && $x1 > $cx - $half && $y0 < $cy + $half && $y1 > $cy - $half} {
      set hit 1
      break
    }
  }
  if {!$hit} {
    error "$net bump at $x $y um covers no $net M9 strap"
  }
  puts $source($net) "$x,$y,$bump_size,$voltage($net)"
  incr count($net)
}
close $stream

foreach net {VDD VSS} {
  close $source($net)
  if {$count($net) == 0} {
    error "no $net bump in $::env(BUMPS)"
  }
  puts "bumps $net $count($net)"
}

# ---------------------------------------------------------------- IR drop
set_pdnsim_net_voltage -net VDD -voltage $voltage(VDD)
set_pdnsim_net_voltage -net VSS -voltage $voltage(VSS)

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv
}
