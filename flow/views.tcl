# ============================================================================
# views.tcl : abstract, timing model or mode constraints
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
read_db $flow_dir/6_final.odb
file mkdir $flow_dir/views

# ---------------------------------------------------------------- mode constraints
# A mode session reads the mode's files in the order that sign-off lists
# them, on the extracted block at SS, and writes them out as plain SDC. The
# port budgets then name the register that sign-off's SS session chose.
# The file is written in the units of the kit's Liberty (ps, fF, kohm),
# because a timer reads an SDC in the units of its first library.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  if {![llength $::env(MODE_SDC_FILES)]} {
    error "sign-off lists no constraint files for mode $mode"
  }
  read_libraries
  read_spef $flow_dir/6_final.spef
  set ::clock_tree_built 1
  foreach sdc $::env(MODE_SDC_FILES) {
    read_sdc $sdc
  }
  set_cmd_units -time ps -capacitance fF -resistance kohm
  write_sdc -no_timestamp -digits 6 $flow_dir/views/ime_array_$mode.sdc
  exit
}

# ---------------------------------------------------------------- libraries
# One corner a session, because a session holding several gives the fast
# model the slow clock-to-output.
set corner $::env(VIEW_CORNER)
switch $corner {
  slow {}
  typical {
    set ::env(LIB_FILES)  $::env(TYPICAL_LIB_FILES)
    set ::env(DRIVER_LIB) [string map {_SS_ _TT_} $::env(DRIVER_LIB)] ;# TT twin of the SS driver
  }
  fast {
    set ::env(LIB_FILES)  $::env(FAST_LIB_FILES)
    set ::env(DRIVER_LIB) $::env(FAST_DRIVER_LIB)
  }
  default {
    error "no timing model corner $corner"
  }
}
read_libraries

# ---------------------------------------------------------------- constraints
# The driving cell of the constraints is left out, since the model would
# count it into every arc.
set ::clock_tree_built 1
rename set_driving_cell sta_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
read_sdc $::env(SCAN_SDC)
rename set_driving_cell ""
rename sta_set_driving_cell set_driving_cell
read_spef $flow_dir/6_final.spef

# ---------------------------------------------------------------- timing model
set model $flow_dir/views/ime_array_$corner.lib
write_timing_model -library_name ime_array_$corner -cell_name ime_array $model

# The model lists VDD and VSS as signal inputs. They are rewritten as supply
# pins, so that the model's signal pins are exactly the netlist's ports.
set file [open $model]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
set supplies "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n\n  lu_table_template"
set power    "pg_pin(\"VDD\") \{\n      voltage_name : VDD;\n      pg_type : primary_power;\n    \}"
set ground   "pg_pin(\"VSS\") \{\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    \}"
set edits [regsub {  lu_table_template} $text $supplies text]
incr edits [regsub {pin\("VDD"\) \{[^\}]*\}} $text $power text]
incr edits [regsub {pin\("VSS"\) \{[^\}]*\}} $text $ground text]
if {$edits != 3} {
  error "$model: supply pins not found where expected"
}
set file [open $model w]
puts -nonewline $file $text
close $file

if {$corner ne "slow"} {
  exit
}

# ---------------------------------------------------------------- abstract
# The database's supply pins are the M9 straps alone. The M8 straps join
# them for this session only, so that the abstract offers the chip's grid
# both top layers.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set pin [odb::dbBPin_create [$block findBTerm $net]]
  $pin setPlacementStatus FIRM
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M8"} {
        odb::dbBox_create $pin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      }
    }
  }
}
write_abstract_lef -bloat_occupied_layers $flow_dir/views/ime_array.lef

# ---------------------------------------------------------------- netlist with physical cells
write_verilog -include_pwr_gnd $flow_dir/views/ime_array_physical.v
