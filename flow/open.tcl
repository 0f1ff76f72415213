# ============================================================================
# open.tcl : libraries, database and constraints for a stage
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(NUM_CORES)

# One corner (slow) until the clock tree is built, then slow and fast, so
# that hold is repaired at FF. The SRAM views are typical only and serve both.
proc read_libraries {{corners slow}} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

  if {$corners eq "slow"} {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    read_liberty $::env(DRIVER_LIB)
    foreach lib $::env(MACRO_LIBS) {
      read_liberty $lib
    }
    return
  }

  define_corners {*}$corners
  foreach corner $corners {
    set variable [expr {$corner eq "slow" ? "LIB_FILES" : "FAST_LIB_FILES"}]
    set driver   [expr {$corner eq "slow" ? "DRIVER_LIB" : "FAST_DRIVER_LIB"}]
    foreach lib $::env($variable) {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::env($driver)
    foreach lib $::env(MACRO_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_stage {name} {
  read_db $::flow_dir/$name.odb
}

# The check runs in a procedure of its own, which keeps its variables.
set spare_check_script [file normalize [file join [file dirname [info script]] .. scripts check_spares.tcl]]
proc check_spares {spare_stage} {
  source $::spare_check_script
}

# Cells added by repair take their supplies from the stored connection rules.
# A block with spare islands is held to their manifest before it is saved,
# so a stage that changed a spare stops without a database.
proc save_stage {name} {
  global_connect
  if {[odb::dbIntProperty_find [ord::get_db_block] spare_islands] ne "NULL"} {
    check_spares $name
  }
  write_db $::flow_dir/$name.odb
}

# The scan port budgets apply once the flow has stitched the chains.
proc stitched {} {
  return [expr {[[ord::get_db_block] findInst scan_in_buffer_0] != "NULL"}]
}

proc read_constraints {sdc {corners slow}} {
  read_libraries $corners
  read_sdc $sdc
  if {[stitched]} {
    read_sdc $::env(SCAN_SDC)
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(BACKEND_DONT_USE)
}
