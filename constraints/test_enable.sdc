# ============================================================================
# test_enable.sdc : steady shift enable in the test modes
# ============================================================================
# Read after a test mode's own file, by sign-off and by the flow's test-mode
# hold repair.

# test_se switches only in the middle of the controller's dead period, 3.75
# ns after the last rising group clock edge and 2.5 ns before the next, so
# each test mode is timed with test_se at its steady value. The switch
# itself is checked by the test clock testbench and the scan shift
# simulation, which fail when test_se moves outside the dead period.
set test_enable [expr {[llength [get_clocks -quiet shift_clk0]] ? 1 : 0}]
set_case_analysis $test_enable [get_pins u_test_clocks.u_se_gate/Y]

if {!$test_enable} {
  set scan_inputs [get_pins -quiet */SI]
  if {[llength $scan_inputs]} {
    # With test_se low in capture, SI is not selected at the capture edge,
    # so the timer's unconditional SI checks are false. Scan input hold is
    # timed and repaired in shift, against the group clocks.
    set_false_path -to $scan_inputs
  }
}
