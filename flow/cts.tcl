# ============================================================================
# cts.tcl : group clock muxes, core_clk trunk and group trees
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage 3_place
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- mux cluster
# The four group muxes and the test clock controller sit together at the
# centre of the band below the macro row, so that core_clk and the group
# clocks leave every group's tree from one point.
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + $band_top) / 2}]

set spread [expr {4 * $dbu}]
set index 0
foreach inst [$block getInsts] {
  if {![string match u_test_clocks.* [$inst getName]]} {
    continue
  }
  set column [expr {$index % 6}]
  set row    [expr {$index / 6}]
  $inst setLocation [expr {$centre_x + ($column - 3) * $spread}] [expr {$centre_y + ($row - 2) * $spread / 4}]
  $inst setPlacementStatus PLACED
  incr index
}
utl::info FLW 1 [format "%d test clock cells at (%.1f, %.1f) um" $index \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
detailed_placement

# ---------------------------------------------------------------- trees
# The muxes keep their cells, but the tree builder must reconnect their
# inputs, so they lose dont_touch for this step.
set muxes [get_cells u_test_clocks.u_group_mux*.u_select]
unset_dont_touch $muxes

# Clock wires run on M5 and above, whose resistance is well below the
# platform's estimate for clock nets.
set_wire_rc -clock -layer M5

# core_clk's root net, from the west pin to the muxes, is the trunk. Each
# mux output is the root of its group's tree, balanced with the clock gates
# below it.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

set_dont_touch $muxes
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clock core_clk
detailed_placement
check_placement -verbose
report_design_area

save_stage 4_1_cts
