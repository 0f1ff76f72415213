# ============================================================================
# shift_gates.tcl : time the gated registers in shift mode
# ============================================================================
# Sourced by the flow's shift-mode sessions after the mode's constraints.
#
# In shift, test_enable.sdc holds the controller's shift enable at 1, and
# that constant reaches the SE pin of every clock gate. OpenSTA passes no
# clock edge through an ICG whose SE is held at 1, so every register behind
# a gate went untimed in the flow's shift sessions, while the sign-off run
# times them: full_05's ECO read +36.1 ps of shift hold at FF where sign-off
# read -31.4 ps on scan inputs between registers of two gates. The constant
# moves from the enable net to the scan flops' SE pins: scan inputs stay the
# only data inputs timed, and the gates pass the group clocks. The enable
# tree to the gates and the SRAM holds is then live, and the window limits
# of test_enable.sdc time it.

unset_case_analysis [get_pins u_test_clocks.u_se_gate/Y]
set scan_enables {}
foreach cell [get_cells -filter "ref_name =~ SDF*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend scan_enables $pin
    }
  }
}
if {![llength $scan_enables]} {
  utl::error FLW 70 "no scan flop SE pin found for the shift-mode case analysis"
}
set_case_analysis 1 $scan_enables
utl::info FLW 71 "shift: SE held at 1 on [llength $scan_enables] scan flops, clock gates free"
