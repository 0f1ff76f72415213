# ============================================================================
# scan.sdc : scan port budgets, read after the chains are stitched
# ============================================================================
# Sourced after a mode file. Each chain's ports are timed against the group
# clock of the flop at that end of the chain.

# ---------------------------------------------------------------- chain ends
# OpenSTA has neither all_fanin nor all_fanout, so chains and clocks are
# followed net by net, through buffers and clock gates.
proc chain_driver {net} {
  set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $pins] != 1} {
    return ""
  }
  return [get_cells -of_objects $pins]
}

proc chain_group {flop} {
  set net [get_nets -of_objects [get_pins $flop/CLK]]
  for {set depth 0} {$depth < 64} {incr depth} {
    set cell [chain_driver $net]
    if {$cell eq ""} {
      break
    }
    if {[regexp {u_group_mux(\d)\.u_select$} [get_full_name $cell] -> group]} {
      return $group
    }
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref]} {
      set net [get_nets -of_objects [get_pins [get_full_name $cell]/CLK]]
    } elseif {[string match BUF* $ref] || [string match HB* $ref]} {
      set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    } else {
      break
    }
  }
  error "no group mux drives the clock of $flop"
}

proc chain_end {port way} {
  set net [get_nets -quiet $port]
  if {[llength $net] != 1} {
    error "$port has no net of its own name"
  }
  if {$way eq "in"} {
    set flops [chain_first_flop $net]
  } else {
    set flops [chain_last_flop $net]
  }
  if {[llength $flops] != 1} {
    error "$port reaches [llength $flops] scan flops, so its chain is not stitched"
  }
  return [get_full_name $flops]
}

proc chain_first_flop {net} {
  set flops {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set ref  [get_property $cell ref_name]
    if {[string match SDFH* $ref]} {
      lappend flops $cell
    } elseif {[string match BUF* $ref]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend flops {*}[chain_first_flop [get_nets -of_objects $output]]
    }
  }
  return $flops
}

proc chain_last_flop {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set cell [chain_driver $net]
    if {$cell eq ""} {
      return {}
    }
    set ref [get_property $cell ref_name]
    if {[string match SDFH* $ref]} {
      return [list $cell]
    }
    if {![string match BUF* $ref]} {
      return {}
    }
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
  }
  return {}
}

set shift   [llength [get_clocks -quiet shift_clk0]]
set capture [llength [get_clocks -quiet capture_clk]]

# ---------------------------------------------------------------- ports
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in  [get_ports "scan_in\[$chain\]"]
  set scan_out [get_ports "scan_out\[$chain\]"]

  if {$shift} {
    set in_clock  shift_clk[chain_group [chain_end "scan_in\[$chain\]" in]]
    set out_clock shift_clk[chain_group [chain_end "scan_out\[$chain\]" out]]
  } elseif {$capture} {
    set in_clock  capture_clk
    set out_clock capture_clk
  } else {
    set in_clock  core_clk
    set out_clock core_clk
  }

  set_input_delay  -max 2000 {*}[at_mean_arrival $in_clock]  $scan_in
  set_input_delay  -min 0    {*}[at_mean_arrival $in_clock]  $scan_in
  set_output_delay -max 2000 {*}[at_mean_arrival $out_clock] $scan_out
  set_output_delay -min 0    {*}[at_mean_arrival $out_clock] $scan_out
}

# In functional mode the chains carry no data and nothing outside samples
# scan_out or drives scan_in at core_clk, so their paths are not timed.
if {!$shift && !$capture} {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to   [get_ports scan_out*]
}
