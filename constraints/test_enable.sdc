# ============================================================================
# test_enable.sdc : shift enable in the test modes
# ============================================================================
# Read after a test mode's own file, by sign-off and by the flow's test-mode
# hold repair.

# ---------------------------------------------------------------- enable tree
set shift_mode [get_cells -quiet {u_test_clocks.shift_mode_q$*}]
if {[llength $shift_mode] != 1} {
  error "test_enable.sdc: [llength $shift_mode] shift_mode_q registers found, 1 expected"
}
set enable_gate [get_pins u_test_clocks.u_se_gate/Y]

# shift_mode_q loads only in the middle of the dead period, 2.5 ns before
# the next rising group clock edge and 3.75 ns after the last one. Its tree
# to the scan flops, clock gates and SRAM holds is bounded by that window,
# because the timer would otherwise allow it one test_clk period for setup
# and check its hold against the same edge. Both limits include the clock
# latencies, and the timer applies the group clock's uncertainty to them.
# The test clock testbench and the scan shift simulation fail when test_se
# switches at the gate outside that window.
set_max_delay 2500  -from $shift_mode -through $enable_gate
set_min_delay -3750 -from $shift_mode -through $enable_gate

# ---------------------------------------------------------------- steady value
if {[llength [get_clocks -quiet shift_clk0]]} {
  # Shift keeps test_se held at 1, its value at every shift edge. Freed, it
  # would make the SRAM enables that it holds low live, and alter the clock
  # paths through the clock gates. Sign-off's shift sessions then find no
  # path in the tree, and capture times it for both directions of the
  # switch.
  set_case_analysis 1 $enable_gate
} else {
  set scan_inputs [get_pins -quiet */SI]
  if {[llength $scan_inputs]} {
    # test_se is low at every capture edge, which the delay limits above
    # check, so SI is not selected there and the timer's unconditional SI
    # checks are false. Scan input hold is timed and repaired in shift,
    # against the group clocks.
    set_false_path -to $scan_inputs
  }
}
