# ============================================================================
# clock_skew.tcl : core_clk insertion delay and skew by stagger group
# ============================================================================

source [file join [file dirname [info script]] .. flow open.tcl]

set limit 80.0
if {[info exists ::env(ODB)]} {
  set database $::env(ODB)
} else {
  set database $flow_dir/$::env(STAGE).odb
}
if {[info exists ::env(REPORT)]} {
  set report $::env(REPORT)
} else {
  set report $flow_dir/reports/clock_skew.rpt
}

# The flow's later stages set ::clock_tree_built, which moves the port
# delays onto the built tree. That search takes minutes and moves no
# register clock arrival, so it is left out here.
read_db $database
read_constraints [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "time unit is [sta::unit_scale time] s, not 1 ps"
}

# ---------------------------------------------------------------- group roots
# A sink belongs to the group whose mux output is reached by walking back
# from its clock pin through buffers, inverters and clock gates. Any other
# cell on the way ends the walk, and the sink has no group. The walk also
# counts the clock buffers passed, which is zero on an ideal tree, and
# keeps the driver of every clock net it passes.
set net_groups [dict create]
set clock_drivers [dict create]

proc net_group {net} {
  global net_groups clock_drivers
  set name [get_full_name $net]
  if {[dict exists $net_groups $name]} {
    return [dict get $net_groups $name]
  }
  dict set net_groups $name {-1 0}
  set result {-1 0}
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    dict set clock_drivers [get_full_name $port] 1
  }
  if {[llength $driver] == 1} {
    dict set clock_drivers [get_full_name $driver] 1
    set cell   [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set input  {}
    if {[regexp {^u_test_clocks\.u_group_mux(\d)\.u_select$} [get_full_name $cell] -> group]} {
      set result [list $group 0]
    } elseif {[string match ICG* $master]} {
      set input [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } else {
      set library_cell [get_property $cell liberty_cell]
      if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
        set input [get_pins -of_objects $cell -filter "direction == input"]
      }
    }
    if {[llength $input] == 1 && [llength [get_nets -quiet -of_objects $input]] == 1} {
      lassign [net_group [get_nets -of_objects $input]] group depth
      set buffered [expr {[string match ICG* $master] ? 0 : 1}]
      set result [list $group [expr {$depth + $buffered}]]
    }
  }
  dict set net_groups $name $result
  return $result
}

# ---------------------------------------------------------------- sinks
# The test clock controller runs on test_clk alone and is left out.
set latches {}
foreach pin [all_registers -clock_pins -level_sensitive] {
  dict set latches [get_full_name $pin] 1
}

set sinks {}
set controller 0
foreach pin [all_registers -clock_pins] {
  set name   [get_full_name $pin]
  set cell   [get_cells -of_objects $pin]
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[string match u_test_clocks.* [get_full_name $cell]] && $clocks eq "test_clk"} {
    incr controller
    continue
  }
  if {[$master isBlock]} {
    set kind sram
  } elseif {[dict exists $latches $name]} {
    set kind latch
  } else {
    set kind flop
  }
  lappend sinks $pin $kind
}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*"] {
  lappend sinks [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] gate
}

# ---------------------------------------------------------------- arrivals
set outside {}
set unbuffered {}
set unclocked {}
set arrivals {}
foreach {pin kind} $sinks {
  set name [get_full_name $pin]
  set net  [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    lappend outside $name
    continue
  }
  lassign [net_group $net] group depth
  if {$group < 0} {
    lappend outside $name
    continue
  }
  if {$depth == 0} {
    lappend unbuffered $name
  }
  if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend unclocked $name
    continue
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  dict lappend arrivals $group,$kind [list $late $early $name]
}

# ---------------------------------------------------------------- structure
set failures {}

# The trunk from the core_clk pin to the mux inputs is walked too, so that
# its nets are held to the SPEF below.
foreach pin [get_pins u_test_clocks.u_group_mux*.u_select/A1] {
  net_group [get_nets -of_objects $pin]
}

# A SPEF without the clock nets leaves them at zero wire load, which reads
# as a fast and well balanced tree, so every clock net must be in it.
if {[info exists ::env(SPEF)]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach line [split [sta::redirect_string_end] \n] {
    set driver [string map {\\ ""} [string trim $line]]
    if {[dict exists $clock_drivers $driver]} {
      lappend unannotated $driver
    }
  }
  if {[llength $unannotated]} {
    lappend failures "[llength $unannotated] of [dict size $clock_drivers] clock nets are not in the SPEF, driven by [lrange $unannotated 0 2]"
  }
}
set traced [expr {[llength $sinks] / 2 - [llength $outside]}]
if {$traced > 0 && [llength $unbuffered] == $traced} {
  lappend failures "the clock tree is not built: no clock buffer between a group mux and any sink"
} elseif {[llength $unbuffered]} {
  lappend failures "[llength $unbuffered] sinks have no clock buffer below their group mux: [lrange $unbuffered 0 2]"
}
if {[llength $outside]} {
  lappend failures "[llength $outside] clock pins are reached from no group mux: [lrange $outside 0 2]"
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] clock pins are not reached by core_clk: [lrange $unclocked 0 2]"
}

# ---------------------------------------------------------------- table
# Skew is taken on late arrivals at both ends, so the 5% late derate
# scales it but no early-late spread is added. The early figure and the
# late-to-early spread are reported beside it.
proc row {group words rows} {
  if {![llength $rows]} {
    return [format "%-6s %-10s %6d %9s %9s %9s %9s %9s" $group $words 0 - - - - -]
  }
  set late  [lmap row $rows {lindex $row 0}]
  set early [lmap row $rows {lindex $row 1}]
  return [format "%-6s %-10s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $group $words [llength $rows] \
    [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
    [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}

set lines {}
lappend lines "core_clk insertion delay at SS, rise edges, propagated clocks, ps"
lappend lines "database    $database"
lappend lines "parasitics  $parasitics"
lappend lines ""
lappend lines [format "%-6s %-10s %6s %9s %9s %9s %9s %9s" group sinks count \
  "late min" "late mean" "late max" "early min" "early max"]
set registers {}
for {set group 0} {$group < 4} {incr group} {
  set group_registers {}
  foreach {kind words} {flop flops latch latches sram "SRAM clk"} {
    set rows [expr {[dict exists $arrivals $group,$kind] ? [dict get $arrivals $group,$kind] : {}}]
    lappend lines [row $group $words $rows]
    lappend group_registers {*}$rows
  }
  lappend lines [row $group registers $group_registers]
  set rows [expr {[dict exists $arrivals $group,gate] ? [dict get $arrivals $group,gate] : {}}]
  lappend lines [row $group "ICG CLK" $rows]
  lappend lines ""
  if {![llength $group_registers]} {
    lappend failures "group $group has no registers on core_clk"
  }
  lappend registers {*}$group_registers
}
lappend lines [row all registers $registers]
lappend lines ""
lappend lines "test clock controller registers on test_clk, not counted: $controller"

# ---------------------------------------------------------------- skew
if {[llength $registers]} {
  set late       [lsort -real -index 0 $registers]
  set early      [lsort -real -index 1 $registers]
  set skew       [expr {[lindex $late end 0] - [lindex $late 0 0]}]
  set early_skew [expr {[lindex $early end 1] - [lindex $early 0 1]}]
  set spread     [expr {[lindex $late end 0] - [lindex $early 0 1]}]
  lappend lines ""
  lappend lines [format "skew, late     %7.1f ps" $skew]
  lappend lines [format "skew, early    %7.1f ps" $early_skew]
  lappend lines [format "late to early  %7.1f ps (not judged)" $spread]
  lappend lines [format "limit          %7.1f ps" $limit]
  lappend lines [format "earliest late  %7.1f ps at %s" [lindex $late 0 0] [lindex $late 0 2]]
  lappend lines [format "latest late    %7.1f ps at %s" [lindex $late end 0] [lindex $late end 2]]
  if {$skew > $limit} {
    lappend failures [format "skew %.1f ps over %d registers exceeds %.0f ps" $skew [llength $registers] $limit]
  }
} else {
  lappend failures "no register has a core_clk arrival"
}

foreach failure $failures {
  lappend lines "FAIL $failure"
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# ---------------------------------------------------------------- verdict
set summary [expr {[info exists skew] ? [format "skew %.1f ps, limit %.0f ps" $skew $limit] : "no skew"}]
append summary ", parasitics $parasitics"
if {[llength $failures]} {
  puts "CLOCK SKEW FAIL $summary, [llength $failures] failures"
  exit 1
}
puts "CLOCK SKEW PASS $summary"
