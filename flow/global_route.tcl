# ============================================================================
# global_route.tcl : global routing and repair on its parasitics
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage 4_4_capture_hold

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) {slow fast}

source [file join [file dirname [info script]] keep_test_clocks.tcl]

# ---------------------------------------------------------------- routing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Every SRAM pin sits on one edge, and the gcell column along that edge is
# partly over the macro. Without a cut there, the guides of a macro's data
# pins all ran down that one M3 column and detailed routing found no path
# (DRT-0255), so M3 loses most of its capacity in a strip beside each pin
# edge and the guides spread over the pin keep-out.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y_min [expr {double([$box yMin]) / $dbu}]
  set y_max [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    set x_min [expr {double([$box xMax]) / $dbu}]
    set x_max [expr {$x_min + 2.0}]
  } else {
    set x_max [expr {double([$box xMin]) / $dbu}]
    set x_min [expr {$x_max - 2.0}]
  }
  set_global_routing_region_adjustment [list $x_min $y_min $x_max $y_max] -layer M3 -adjustment 0.8
}

pin_access
global_route -congestion_iterations 50 \
  -congestion_report_file $flow_dir/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- repair
# Global-route parasitics are longer than the placement estimate, so the
# repair is run again and the touched nets are rerouted incrementally.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_1_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 5_1_grt
