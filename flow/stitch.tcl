# ============================================================================
# stitch.tcl : scan chains and lockup latches after global placement
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage 3_1_global

set ::env(SCAN_CHAINS) $flow_dir/scan_chains.txt
source [file join [file dirname [info script]] scan_stitch.tcl]

save_stage 3_2_stitch
