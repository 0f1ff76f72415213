# ============================================================================
# keep_test_clocks.tcl : protect the nets into dont_touch test clock cells
# ============================================================================

# Repair cannot buffer a net in front of a dont_touch cell and stops, so
# every signal net into the group muxes, the group buffers and the shift
# enable gate is kept as it is. Clock nets are the tree builder's.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match u_test_clocks.* [$inst getName]] || ![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net != "NULL" && [$net getSigType] ne "CLOCK"} {
      $net setDoNotTouch 1
    }
  }
}
