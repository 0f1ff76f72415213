# ============================================================================
# floorplan.tcl : 4:1 core of a set number of rows
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

# ---------------------------------------------------------------- netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $flow_dir/1_synth.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core is a whole number of rows high and four heights wide. The row
# count is derived in the specification from a trial run's final area.
set row_height $::env(ROW_HEIGHT)
set aspect     $::env(CORE_ASPECT)
set rows       $::env(CORE_ROWS)
set height     [expr {$rows * $row_height}]
set width      [expr {$aspect * $height}]

# four rows of margin between core and die on every side
set margin [expr {4 * $row_height}]

utl::report "Synthesized cell area [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2"
utl::report "Core [format %.2f $width] x [format %.2f $height] um, $rows rows,\
  synthesized cells and macros [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]%"

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The floorplan check reads the sizing area back from the database.
odb::dbDoubleProperty_create $block synth_cell_area $cell_area

# ---------------------------------------------------------------- ties
read_libraries
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

save_stage 2_1_floorplan
