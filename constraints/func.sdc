# ============================================================================
# func.sdc : functional mode
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name core_clk -period 943  [get_ports core_clk]
create_clock -name test_clk -period 1250 [get_ports test_clk]

set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -hold  8.0  [get_clocks core_clk]
set_clock_uncertainty -setup 37.5 [get_clocks test_clk]
set_clock_uncertainty -hold  8.0  [get_clocks test_clk]

# test_clk runs only the test clock controller here. With test_mode low the
# group muxes pass core_clk alone and test_se is held low, so no path joins
# the two clocks and neither a bound nor a clock group is needed.

# ---------------------------------------------------------------- mode
# Functional mode holds both test pins low at the tester and the board.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs]} {
  # SE is a constant 0 on every scan flop here (test_mode low through the
  # shift enable gate), but the timer keeps the cells' unconditional SI
  # checks. They are false in this mode; the flow's constant check confirms
  # SE at 0 on every scan flop.
  set_false_path -to $scan_inputs
}

# ---------------------------------------------------------------- ports
set port_clock core_clk
source [file join [file dirname [info script]] interface.sdc]
