# ============================================================================
# repair.tcl : electrical and setup repair after global placement
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage 3_3_test_nets
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# ---------------------------------------------------------------- design
repair_design -slew_margin 10 -cap_margin 10

# ---------------------------------------------------------------- setup
# Clocks are still ideal, so only setup is repaired here.
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose

report_tns
report_wns
report_design_area

save_stage 3_4_repair
