# ============================================================================
# fill.tcl : filler and decap cells in the empty sites
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage 5_3_test_eco

# Repair uses LVT and SLVT cells, and the placer fills beside each with
# cells of its own threshold (DPL-0050 with the LVT list alone).
set fillers {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement -verbose

save_stage 5_4_fill
