# ============================================================================
# stitch.tcl : spare cells, scan chains and lockup latches
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage 3_1_global

# The spare flops are stitched with the rest.
source [file join [file dirname [info script]] spares.tcl]

set ::env(SCAN_CHAINS) $flow_dir/scan_chains.txt
source [file join [file dirname [info script]] scan_stitch.tcl]

save_stage 3_2_stitch
