# ============================================================================
# metal_trial.tcl : spare inverter pair spliced into one net
# ============================================================================
# A logic-neutral metal change on release 1.2's final database. The pair of
# island 0 goes ahead of the nearest gate input, which has over 400 ps of
# setup slack, so only wires on M1 to M7 and their vias change.

metal::splice_pair spare_00_inv_0 spare_00_inv_1 _098136_/A
