# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage 5_2_route

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) {slow fast}
source [file join [file dirname [info script]] keep_test_clocks.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
utl::info FLW 20 [format "routed: setup %.1f ps, hold %.1f ps" $setup $hold]
report_tns

# ---------------------------------------------------------------- round
# Only cells that repair adds or resizes may move. Their nets, and every net
# whose pins changed, lose their wires and are routed again.
if {$setup < 0 || $hold < 0} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins {}
  foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -repair_tns 100
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins $name] ||
                       [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set old [expr {[dict exists $before [$inst getName]] ? [dict get $before [$inst getName]] : ""}]
        if {$old ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  utl::info FLW 21 "$touched nets rerouted"
  global_route -end_incremental

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock  M4-$::env(MAX_ROUTING_LAYER)
  detailed_route \
    -output_drc $flow_dir/reports/5_3_eco_drc.rpt \
    -or_seed 42 \
    -verbose 1

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  utl::info FLW 22 [format "after ECO: setup %.1f ps, hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

save_stage 5_3_eco
