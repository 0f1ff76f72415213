# ============================================================================
# fill.tcl : filler and decap cells in the empty sites
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage 5_3_eco

filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
                  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose

save_stage 5_4_fill
