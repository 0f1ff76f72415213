# ============================================================================
# test_nets.tcl : buffer the test nets under shift constraints
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage 3_2_stitch

# In functional mode test_se is held low by case analysis, and repair_design
# leaves a constant net alone. Unbuffered, its 14,000 loads give a slew of
# hundreds of nanoseconds that leaks into the functional timing of every
# gate it feeds, so the test nets are repaired in shift mode first.
read_constraints $::env(SHIFT_SDC)
estimate_parasitics -placement

# A fanout limit makes repair_design build a tree. Slew repair alone strings
# the loads on one chain of a hundred buffers, over 2 ns long.
set_max_fanout 20 [current_design]
repair_design -slew_margin 10 -cap_margin 10

report_net [get_full_name [get_nets -of_objects [get_pins u_test_clocks.u_se_gate/Y]]]
report_design_area

save_stage 3_3_test_nets
