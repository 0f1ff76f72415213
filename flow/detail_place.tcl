# ============================================================================
# detail_place.tcl : legal placement
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage 3_4_repair

detailed_placement
optimize_mirroring
check_placement -verbose

# The floorplan check holds every cell to the keep-outs from here on.
odb::dbBoolProperty_create [ord::get_db_block] legalized 1

save_stage 3_place
