# ============================================================================
# test_hold.tcl : hold repair of one test mode at one corner, for the ECO
# ============================================================================
# The ECO stage (eco.tcl) times the functional mode with both corners
# loaded. Shift and capture clock their groups from clocks divided from
# test_clk, and with both corners in one session such a clock gets the slow
# latency up to its divider at the fast corner too, so each test mode is
# repaired in a session of its own, one corner at a time, on the routed
# database and its extracted parasitics.
#
# TEST_HOLD_STAGE   database the edits are made against (default 5_2_route;
#                   5_3_eco for the second pass, flow/test_eco.tcl)
# TEST_HOLD_MODE    shift or capture
# TEST_HOLD_CORNER  fast or slow
# TEST_HOLD_SPEF    parasitics of the routed database
# TEST_HOLD_EDITS   edit list: replayed first if it exists, then rewritten
#                   with every edit against the routed database, this
#                   session's included
# TEST_HOLD_MARGIN  hold margin, ps
#
# Only hold buffers are inserted. The edit list holds new nets, new cells
# with their place, and every pin whose net differs from the routed
# database, so that eco.tcl replays the edits of all sessions into its
# own and routes them with its repair.

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] eco_edits.tcl]
open_stage [expr {[info exists ::env(TEST_HOLD_STAGE)] ? $::env(TEST_HOLD_STAGE) : "5_2_route"}]

set block [ord::get_db_block]
set before [eco_edits::snapshot $block]
set edits $::env(TEST_HOLD_EDITS)
if {[file exists $edits]} {
  eco_edits::replay $block $edits
}

set mode   $::env(TEST_HOLD_MODE)
set corner $::env(TEST_HOLD_CORNER)
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc $corner
read_sdc constraints/test_enable.sdc
if {$mode eq "shift"} {
  source [file join [file dirname [info script]] shift_gates.tcl]
}
source [file join [file dirname [info script]] keep_test_clocks.tcl]
# Nets added by an earlier session have no parasitics in the file and
# count as bare pins; they are short. An empty TEST_HOLD_SPEF estimates
# placement parasitics instead, for trials on a placed database only.
if {$::env(TEST_HOLD_SPEF) eq ""} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(TEST_HOLD_SPEF)
}

set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set count 0
if {$hold < $::env(TEST_HOLD_MARGIN)} {
  set cells_before [llength [$block getInsts]]
  # With gated registers timed in shift, a routed block may hold some
  # thousands of scan inputs under the margin (1,456 at the tree stage of
  # full_07); the cap stops a runaway repair, not a normal one.
  repair_timing -hold -hold_margin $::env(TEST_HOLD_MARGIN) -max_buffer_percent 8
  set count [expr {[llength [$block getInsts]] - $cells_before}]
}
set after [expr {[sta::worst_slack_cmd min] * 1e12}]
utl::info FLW 60 [format "%s at %s: hold %.1f ps, %d buffers, then %.1f ps" $mode $corner $hold $count $after]

eco_edits::write $block $before $edits
