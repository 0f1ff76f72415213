# ============================================================================
# shift_hold.tcl : hold repair in shift mode on the built tree
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage 4_2_repair

# Hold only: every shift path has a 5 ns group clock, so setup is far from
# binding, and the functional repair before this stage stays as it was.
set ::clock_tree_built 1
# One corner only: with both loaded, the group clocks, which are divided
# from test_clk, get the slow latency up to the controller at FF too, and
# the repair would chase hold misses that do not exist.
read_constraints constraints/shift.sdc {fast}
read_sdc constraints/test_enable.sdc
source [file join [file dirname [info script]] shift_gates.tcl]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source [file join [file dirname [info script]] keep_test_clocks.tcl]

# Extracted routing read 44 ps less hold at FF than the placement estimate
# in the third full pass.
repair_timing -hold -hold_margin 45 -max_buffer_percent 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage 4_3_shift_hold
