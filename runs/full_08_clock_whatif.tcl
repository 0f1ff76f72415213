# ============================================================================
# full_08_clock_whatif.tcl : group 3 clock arrivals with tree cells changed
# ============================================================================
# Analysis only, on full_08's final database and its own SPEF: the edits are
# never written back. Run from the repository root with the flow's stage
# environment, ODB, SPEF and OUT set.

source [file join [file dirname [info script]] .. flow open.tcl]
set out $::env(OUT)
file mkdir $out

read_db $::env(ODB)
read_constraints [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne "estimate"} {
  read_spef $::env(SPEF)
} else {
  # as at the tree stage: clock wires on M5, placement estimate
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set summary [open $out/[file rootname [file tail [info script]]]_header.txt w]
puts $summary [format "database %s" $::env(ODB)]
puts $summary [format "die  %.2f x %.2f um, core (%.2f %.2f) - (%.2f %.2f)" \
  [expr {[$die dx]/double($dbu)}] [expr {[$die dy]/double($dbu)}] \
  [expr {[$core xMin]/double($dbu)}] [expr {[$core yMin]/double($dbu)}] \
  [expr {[$core xMax]/double($dbu)}] [expr {[$core yMax]/double($dbu)}]]

proc um {v} { return [format %.2f [expr {$v / double($::dbu)}]] }
proc loc {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    set cells [get_cells -quiet $inst_name]
    if {[llength $cells] == 1} { set inst [sta::sta_to_db_inst $cells] }
  }
  if {$inst eq "NULL"} { return "-" }
  set box [$inst getBBox]
  return "([um [expr {([$box xMin]+[$box xMax])/2}]],[um [expr {([$box yMin]+[$box yMax])/2}]])"
}

# ---------------------------------------------------------------- net data
# Per clock net: driver pin, driver cell, its clock input, load count,
# total cap (report_net), pin-box extent.
proc net_cap {net} {
  sta::redirect_string_begin
  report_net -digits 2 [get_full_name $net]
  set text [sta::redirect_string_end]
  set pin ""; set wire ""; set total ""
  regexp {Pin capacitance:\s*([0-9.]+)(?:-[0-9.]+)?} $text -> pin
  regexp {Wire capacitance:\s*([0-9.]+)(?:-[0-9.]+)?} $text -> wire
  regexp {Total capacitance:\s*([0-9.]+)(?:-[0-9.]+)?} $text -> total
  return [list $pin $wire $total]
}

set net_info [dict create]
proc walk {net} {
  global net_info
  set name [get_full_name $net]
  if {[dict exists $net_info $name]} { return [dict get $net_info $name] }
  dict set net_info $name {}
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads  [get_pins -quiet -of_objects $net -filter "direction == input"]
  set group -1
  set up ""
  set input ""
  set cell ""
  if {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    set cname [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[regexp {^u_test_clocks\.u_group_mux(\d)\.u_select$} $cname -> g]} {
      set group $g
      set input [get_pins $cname/A1]
    } elseif {[string match ICG* $master]} {
      set input [get_pins $cname/CLK]
    } else {
      set lc [get_property $cell liberty_cell]
      if {[get_property $lc is_buffer] || [get_property $lc is_inverter]} {
        set input [get_pins -of_objects $cell -filter "direction == input"]
      }
    }
    if {[llength $input] == 1} {
      set inet [get_nets -quiet -of_objects $input]
      if {[llength $inet] == 1} {
        set up [get_full_name $inet]
        set upper [lindex [walk $inet] 0]
        if {$group < 0} {
          set group $upper
        }
      }
    }
  }
  set result [list $group $up [expr {$cell eq "" ? "" : [get_full_name $cell]}] [llength $loads]]
  dict set net_info $name $result
  return $result
}

set registers {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match u_test_clocks.* [get_full_name $cell]]} { continue }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} { continue }
  lappend registers [list $pin [lindex [walk $net] 0]]
}
set l2 [get_cells clkbuf_2_0__f_u_filter_intra.clk]
set l2net [get_nets clknet_2_0__leaf_u_filter_intra.clk]
set leaves [get_cells -of_objects [get_pins -of_objects $l2net -filter "direction == input"]]
set report [open $out/whatif.txt w]
proc measure {label} {
  global registers report l2net
  set rows {}
  set all {}
  foreach r $registers {
    lassign $r pin group
    set a [get_property $pin arrival_max_rise]
    lappend all $a
    if {$group == 3} { lappend rows [list $a [get_full_name $pin]] }
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set all [lsort -real $all]
  set ins [lmap p [get_pins -of_objects $l2net -filter "direction == input"] {get_property $p arrival_max_rise}]
  set ins [lsort -real $ins]
  set line [format "%-58s group3 max %6.1f  next %6.1f (%s)  leaf inputs %5.1f..%5.1f  all %5.1f..%5.1f skew %5.1f" \
    $label [lindex $rows 0 0] [lindex $rows 6 0] [lindex $rows 6 1] [lindex $ins 0] [lindex $ins end] \
    [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
  puts $report $line
  puts $line
  flush $report
}
measure "baseline (6_final, SPEF)"
replace_cell $l2 BUFx16f_ASAP7_75t_SL
measure "L2 clkbuf_2_0 -> BUFx16f"
replace_cell $l2 BUFx24_ASAP7_75t_SL
measure "L2 clkbuf_2_0 -> BUFx24"
replace_cell $l2 BUFx12_ASAP7_75t_SL
replace_cell [get_cells clock_balance_518] BUFx2_ASAP7_75t_SL
measure "pad clock_balance_518 -> BUFx2 SLVT"
replace_cell [get_cells clock_balance_518] BUFx2_ASAP7_75t_L
# The gate's clock pin moves to the leaf net. The pad sits 0.5 um from the
# gate, so the leaf net's parasitics at the pad input stand for it; the pin
# itself is unannotated (no wire delay added, a fraction of a ps).
set gate_clock [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets clock_balance_net_518] -filter "direction == input"]] -filter "lib_pin_name == CLK"]
puts "gate clock pin [get_full_name $gate_clock]"
disconnect_pin clock_balance_net_518 $gate_clock
connect_pin [get_nets clknet_leaf_4_u_filter_intra.clk] $gate_clock
measure "pad clock_balance_518 removed (gate on leaf_4)"
replace_cell $l2 BUFx16f_ASAP7_75t_SL
measure "no pad + L2 -> BUFx16f"
replace_cell $l2 BUFx24_ASAP7_75t_SL
measure "no pad + L2 -> BUFx24"
foreach leaf $leaves { replace_cell $leaf BUFx12_ASAP7_75t_SL }
measure "no pad + L2 BUFx24 + 17 leaves -> BUFx12"
foreach leaf $leaves { replace_cell $leaf BUFx8_ASAP7_75t_SL }
replace_cell $l2 BUFx12_ASAP7_75t_SL
foreach leaf $leaves { replace_cell $leaf BUFx12_ASAP7_75t_SL }
measure "no pad + 17 leaves -> BUFx12"
close $report
close $summary
puts done
