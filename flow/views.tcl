# ============================================================================
# views.tcl : abstract LEF and timing model of one corner
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
read_db $flow_dir/6_final.odb

# One corner a session, because a session holding several gives the fast
# model the slow clock-to-output. The driving cell of the constraints is left
# out, since the model would count it into every arc.
set corner $::env(VIEW_CORNER)
if {$corner eq "slow"} {
  read_libraries
} else {
  set ::env(LIB_FILES)  $::env(FAST_LIB_FILES)
  set ::env(DRIVER_LIB) $::env(FAST_DRIVER_LIB)
  read_libraries
}
set ::clock_tree_built 1
rename set_driving_cell sta_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
read_sdc $::env(SCAN_SDC)
rename set_driving_cell ""
rename sta_set_driving_cell set_driving_cell
read_spef $flow_dir/6_final.spef

file mkdir $flow_dir/views
write_timing_model -library_name ime_array_$corner -cell_name ime_array $flow_dir/views/ime_array_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $flow_dir/views/ime_array.lef
}
