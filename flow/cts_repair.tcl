# ============================================================================
# cts_repair.tcl : functional setup and hold repair on the built tree
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage 4_1_cts

# The port budgets follow the built tree, so the constraints are read again
# with propagated clocks, at SS for setup and at SS and FF for hold.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) {slow fast}
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source [file join [file dirname [info script]] keep_test_clocks.tcl]

# ---------------------------------------------------------------- repair
# The clone gates share their original's shift enable net, and one such
# net kept a 0.83 ns slew on extracted routing (75 loads on one BUFx2).
# Electrical repair runs with the test pins free, in case a constant net
# is passed over, and with a fanout bound that splits such nets. Those
# nets ran long on the routed block of full_05 and read up to 0.334 ns at
# SS against 0.32 at ten clock gate SE pins (16% over this stage's
# estimate), so the slew margin here is 20%.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set_max_fanout 40 [current_design]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 30 -repair_tns 100
repair_timing -hold -hold_margin 20 -max_buffer_percent 20
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- report
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 4_2_repair
