# ============================================================================
# final.tcl : final database, netlist, parasitics and constraints
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage 5_4_fill

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) {slow fast}
save_stage 6_final

# ---------------------------------------------------------------- views
write_def $flow_dir/6_final.def

# Taps, fill and decap cells have no signal pins and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
    if {"SIGNAL" ni $types && "CLOCK" ni $types} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $flow_dir/6_final.v

# ASAP7 has one set of extraction rules, which serves every corner. The
# database and DEF are written above, before extract_parasitics drops the
# detailed router's patches. The SPEF is read back into each timing corner
# by name for the report below; left to the session's default, parasitics
# reach one corner only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/6_final.spef
}
write_sdc -no_timestamp $flow_dir/6_final.sdc

# ---------------------------------------------------------------- report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
