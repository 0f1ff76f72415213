# ============================================================================
# extract.tcl : parasitics of a routed database, in a session of its own
# ============================================================================
# extract_parasitics rewrites the wires it reads and drops the detailed
# router's patches, so a session that saves a routed database never runs it:
# it calls this script on the saved database instead and reads the SPEF.
# EXTRACT_STAGE names the database, EXTRACT_SPEF the file written.

source [file join [file dirname [info script]] open.tcl]
open_stage $::env(EXTRACT_STAGE)

# ASAP7 has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
