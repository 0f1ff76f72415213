# ============================================================================
# detail_route.tcl : detailed routing
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage 5_1_grt
read_libraries

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  M4-$::env(MAX_ROUTING_LAYER)

# The guides live in the database from global routing.
detailed_route \
  -output_drc $flow_dir/reports/5_2_route_drc.rpt \
  -or_seed 42 \
  -save_guide_updates \
  -verbose 1

save_stage 5_2_route
