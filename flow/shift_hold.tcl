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
# in the third full pass, on the paths this stage then timed. With the
# gated registers timed (shift_gates.tcl), 19,514 scan inputs of full_07
# lay below a 45 ps margin (worst -16.8 ps, TNS -519 ps), some 40,000
# buffers' worth, past the buffer limit and the outline. This stage keeps
# 10 ps, and the ECO stage repairs shift hold again at FF and SS on the
# extracted routed block.
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage 4_3_shift_hold
