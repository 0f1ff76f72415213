# ============================================================================
# sdc_clocks.tcl : clocks of SDC files read on a netlist
# ============================================================================

source [file join [file dirname [info script]] .. flow open.tcl]

# ---------------------------------------------------------------- netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

# ---------------------------------------------------------------- constraints
# No set_cmd_units here. The files are read in the units that the first
# library gives the session, as a chip timer with the kit's Liberty reads
# them, and every warning on the way is kept for the table.
sta::redirect_string_begin
set status [catch {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
} message]
set output [sta::redirect_string_end]
if {$status} {
  puts $output
  error "reading $::env(SDC_FILES): $message"
}

# Generated clocks get their waveforms from the first timing update.
sta::worst_slack_cmd max

# ---------------------------------------------------------------- table
# Times in ps whatever the session's unit, one Tcl list a line.
set table [open $::env(CLOCK_TABLE) w]
puts $table [list unit [sta::unit_scale_abbrev_suffix time]]
foreach line [split $output \n] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} {
    puts $table [list warning $line]
  }
}
foreach clock [all_clocks] {
  set kind    [expr {[$clock is_virtual] ? "virtual" : [$clock is_generated] ? "generated" : "clock"}]
  set period  [format %.6f [expr {[$clock period] * 1e12}]]
  set edges   [lmap time [$clock waveform] {format %.6f [expr {$time * 1e12}]}]
  set sources [lsort [lmap pin [get_property $clock sources] {get_full_name $pin}]]
  puts $table [list clock [get_name $clock] $kind $period $edges $sources]
}
close $table

# ---------------------------------------------------------------- written back
# In the units and digits of sign-off's own copy of a mode's constraints,
# so that the two compare line by line.
if {[info exists ::env(SDC_COPY)]} {
  set_cmd_units -time ns -capacitance fF -resistance kohm
  write_sdc -no_timestamp -digits 6 $::env(SDC_COPY)
}
