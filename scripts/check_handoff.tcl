# ============================================================================
# check_handoff.tcl : hand-off set against the final database
# ============================================================================

source [file join [file dirname [info script]] .. flow open.tcl]

set handoff $::env(HANDOFF_DIR)
set corner  $::env(CHECK_CORNER)
set passed  0
set failed  0

proc verdict {item ok words} {
  if {$ok} {
    incr ::passed
    puts "HANDOFF PASS $item  $words"
  } else {
    incr ::failed
    puts "HANDOFF FAIL $item  $words"
  }
}

proc finish {} {
  puts "HANDOFF CHECK $::corner: $::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}

proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

proc first {names} {
  if {![llength $names]} {
    return none
  }
  set shown [lrange [lsort $names] 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

proc same_sets {item found expected words} {
  set missing [lmap name $expected {expr {$name in $found ? [continue] : $name}}]
  set extra   [lmap name $found {expr {$name in $expected ? [continue] : $name}}]
  if {[llength $missing] || [llength $extra]} {
    verdict $item 0 "missing: [first $missing]; extra: [first $extra]"
  } else {
    verdict $item 1 $words
  }
}

# ---------------------------------------------------------------- files
set names {
  ime_array.gds ime_array.lef ime_array_slow.lib ime_array_typical.lib ime_array_fast.lib
  ime_array.v ime_array_physical.v ime_array.spef ime_array_func.sdc ime_array_shift.sdc
  ime_array_capture.sdc ime_array_scan_chains.txt manifest.txt
}
set missing [lmap name $names {expr {[file exists $handoff/$name] ? [continue] : $name}}]
verdict files [expr {![llength $missing]}] "[llength $names] files expected in $handoff, missing: [first $missing]"
if {[llength $missing]} {
  finish
}

read_db $flow_dir/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ---------------------------------------------------------------- netlist readers
# Ports bit by bit, from the declarations at the head of the module.
proc netlist_ports {path} {
  set ports [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        dict set ports $name $direction
        continue
      }
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $file
  return $ports
}

proc netlist_masters {path} {
  set counts [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^ ([A-Za-z_]\w*) (\S+)\s+\(} $line -> master name]} {
      dict incr counts $master
    }
  }
  close $file
  return $counts
}

set ports [netlist_ports $handoff/ime_array.v]

# ---------------------------------------------------------------- set-wide checks
# These run once, in the SS session.
if {$corner eq "slow"} {

  # ---------------------------------------------------------------- manifest
  set file [open $handoff/manifest.txt]
  set listed {}
  set wrong  {}
  set header [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^(design|run|commit)\s+(\S+)$} $line -> key value]} {
      dict set header $key $value
    } elseif {[regexp {^(\S+)\s+(\d+)\s+([0-9a-f]{64})$} $line -> name bytes hash]} {
      lappend listed $name
      set path $handoff/$name
      if {![file exists $path] || [file size $path] != $bytes || [sha256 $path] ne $hash} {
        lappend wrong $name
      }
    }
  }
  close $file
  set present [lmap path [glob -nocomplain -directory $handoff *] {file tail $path}]
  set present [lsearch -all -inline -not -exact $present manifest.txt]
  same_sets manifest $listed $present "[llength $listed] files listed"
  verdict "manifest hashes" [expr {![llength $wrong]}] "size or SHA-256 differs: [first $wrong]"
  set commit [expr {[dict exists $header commit] ? [dict get $header commit] : ""}]
  verdict "manifest commit" [regexp {^[0-9a-f]{40}(-dirty)?$} $commit] \
    "commit '$commit', run '[expr {[dict exists $header run] ? [dict get $header run] : ""}]'"

  # ---------------------------------------------------------------- copies
  foreach {name source} {
    ime_array.gds             6_final.gds
    ime_array.v               6_final.v
    ime_array.spef            6_final.spef
    ime_array_scan_chains.txt scan_chains.txt
  } {
    verdict "copy $name" [expr {[sha256 $handoff/$name] eq [sha256 $flow_dir/$source]}] "same as the flow's $source"
  }

  # ---------------------------------------------------------------- sign-off
  # The views must come from the database and GDS that sign-off judged, and
  # the netlist must be the one that sign-off wrote from that database.
  set signoff $::env(SIGNOFF_RUN)
  if {![file exists $signoff/report.json] || ![file exists $signoff/layout/final.v]} {
    verdict "sign-off run" 0 "no sign-off report or netlist in $signoff"
  } else {
    set file [open $signoff/report.json]
    set report [read $file]
    close $file
    set outcome none
    regexp {"verdict":\s*"(\w+)"} $report -> outcome
    verdict "sign-off run" 1 "$signoff, verdict $outcome"
    foreach {view key path} [list database build/flow/6_final.odb $flow_dir/6_final.odb \
                                  layout   build/flow/6_final.gds $handoff/ime_array.gds] {
      set judged ""
      regexp "\"$key\":\\s*\"(\[0-9a-f\]{64})\"" $report -> judged
      verdict "sign-off $view" [expr {$judged eq [sha256 $path]}] \
        "[file tail $path] has the SHA-256 that sign-off recorded ([string range $judged 0 11])"
    }
    verdict "sign-off netlist" [expr {[sha256 $signoff/layout/final.v] eq [sha256 $handoff/ime_array.v]}] \
      "ime_array.v equals sign-off's final netlist"
  }

  # ---------------------------------------------------------------- netlists
  set all_counts   [dict create]
  set logic_counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set types  [lmap mterm [$master getMTerms] {$mterm getSigType}]
    dict incr all_counts [$master getName]
    if {"SIGNAL" in $types || "CLOCK" in $types} {
      dict incr logic_counts [$master getName]
    }
  }

  set signal_ports [dict create]
  set all_ports    [dict create]
  foreach bterm [$block getBTerms] {
    set direction [string tolower [$bterm getIoType]]
    dict set all_ports [$bterm getName] $direction
    if {[$bterm getSigType] ni {POWER GROUND}} {
      dict set signal_ports [$bterm getName] $direction
    }
  }

  foreach {name counts wanted words} [list \
    ime_array.v          $logic_counts $signal_ports "without physical cells" \
    ime_array_physical.v $all_counts   $all_ports    "with physical cells and supplies"] {
    set found [netlist_ports $handoff/$name]
    same_sets "$name ports" [dict keys $found] [dict keys $wanted] "[dict size $found] ports"
    set flipped [dict keys [dict filter $found script {port direction} {
      expr {[dict exists $wanted $port] && [dict get $wanted $port] ne $direction}
    }]]
    verdict "$name directions" [expr {![llength $flipped]}] "direction differs from the database: [first $flipped]"

    set masters [netlist_masters $handoff/$name]
    set differ {}
    foreach master [lsort -unique [concat [dict keys $masters] [dict keys $counts]]] {
      set have [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
      set want [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
      if {$have != $want} {
        lappend differ "$master $have/$want"
      }
    }
    set total [tcl::mathop::+ {*}[dict values $masters]]
    verdict "$name cells" [expr {![llength $differ]}] \
      "$total instances $words, cells by master against the database, differing: [first $differ]"
  }

  # ---------------------------------------------------------------- abstract
  set size {}
  set pins [dict create]
  set obstructions {}
  set pin ""
  set in_obstruction 0
  set file [open $handoff/ime_array.lef]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      set size [list $width $height]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set pins $pin [dict create direction "" use "" shapes {}]
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {[regexp {^\s*END\s*(\S*)} $line -> name]} {
      if {$pin ne "" && $name eq $pin} {
        set pin ""
      } elseif {$name eq ""} {
        set in_obstruction 0
      }
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$in_obstruction} {
        lappend obstructions $layer
      }
    } elseif {$pin ne "" && [regexp {^\s*(DIRECTION|USE)\s+(\S+)\s*;} $line -> key value]} {
      dict set pins $pin [string tolower $key] $value
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      set shape [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
      dict set pins $pin shapes [linsert [dict get $pins $pin shapes] end $shape]
    }
  }
  close $file

  set width  [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
  set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
  verdict "lef size" [expr {[llength $size] == 2 && abs([lindex $size 0] - $width) < 0.001
                            && abs([lindex $size 1] - $height) < 0.001}] \
    "SIZE $size, die $width x $height um"

  same_sets "lef pins" [dict keys $pins] [dict keys $all_ports] "[dict size $pins] pins, one for each block port"

  set flipped {}
  set moved   {}
  set edges   [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
      continue
    }
    if {[dict get $pins $name direction] ne [$bterm getIoType]} {
      lappend flipped $name
    }
    set expected {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    # The abstract adds the M8 straps to the supply pins.
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach swire [[$bterm getNet] getSWires] {
        foreach wire [$swire getWires] {
          set layer [$wire getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "M8"} {
            lappend expected [list M8 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          }
        }
      }
    }
    set shapes [dict get $pins $name shapes]
    if {[lsort $shapes] ne [lsort $expected]} {
      lappend moved $name
      continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    set edge [expr {$y2 == [$die yMax] ? "north" : $y1 == [$die yMin] ? "south"
                    : $x1 == [$die xMin] ? "west" : $x2 == [$die xMax] ? "east" : "inside"}]
    dict incr edges "$edge $layer"
  }
  verdict "lef directions" [expr {![llength $flipped]}] "direction differs from the database: [first $flipped]"
  verdict "lef shapes" [expr {![llength $moved]}] "layer or rectangle differs from the database: [first $moved]"
  set words [join [lmap {key count} $edges {format "%s %d" $key $count}] ", "]
  verdict "lef edges" [expr {![dict exists $edges inside]}] "signal pins by edge and layer: $words"

  foreach {name use} {VDD POWER VSS GROUND} {
    set layers {}
    if {[dict exists $pins $name]} {
      foreach shape [dict get $pins $name shapes] {
        dict incr layers [lindex $shape 0]
      }
    }
    set ok [expr {[dict exists $pins $name] && [dict get $pins $name use] eq $use
                  && [lsort [dict keys $layers]] eq {M8 M9}}]
    verdict "lef $name" $ok "USE $use, straps by layer: $layers"
  }

  set metals [lmap layer [[ord::get_db_tech] getLayers] {
    expr {[regexp {^M\d+$} [$layer getName]] ? [$layer getName] : [continue]}
  }]
  set uncovered [lmap layer $metals {expr {$layer in $obstructions ? [continue] : $layer}}]
  verdict "lef obstructions" [expr {![llength $uncovered]}] \
    "OBS on [llength $obstructions] layers, routing layers without one: [first $uncovered]"
}

# ---------------------------------------------------------------- timing model
set model $handoff/ime_array_$corner.lib
set conditions [dict create slow {0.63 100} typical {0.7 25} fast {0.77 0}]

set library  ""
set cell     ""
set voltage  ""
set heat     ""
set pins     [dict create]
set supplies [dict create]
set arcs     [dict create]
set pin      ""
set key      ""
set table    ""
set file [open $model]
while {[gets $file line] >= 0} {
  regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> library
  regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage
  regexp {^\s*nom_temperature\s*:\s*([-0-9.]+)} $line -> heat
  regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    dict set pins $pin [dict create direction "" clock false capacitance 0]
  } elseif {[regexp {^\s*bus\("([^"]+)"\)} $line]} {
    set pin ""
  } elseif {[regexp {^\s*pg_pin\("([^"]+)"\)} $line -> supply]} {
    dict set supplies $supply ""
    set pin ""
  } elseif {[regexp {^\s*pg_type\s*:\s*(\w+)} $line -> type]} {
    dict set supplies $supply $type
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set arc   [dict create related "" type ""]
    set table ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    dict set arc related $related
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    set key [string trim "$pin $type [dict get $arc related]"]
    dict set arcs $key [dict create]
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $line -> table]} {
    dict set arcs $key $table [dict create]
  } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> values]} {
    dict set arcs $key $table index [split [string map {" " ""} $values] ,]
  } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
    dict set arcs $key $table values [split [string map {" " ""} $values] ,]
  } elseif {$pin ne "" && [regexp {^\s*capacitance\s*:\s*([0-9.]+)} $line -> value]} {
    dict set pins $pin capacitance $value
  } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
    dict set pins $pin direction $direction
  } elseif {$pin ne "" && [regexp {^\s*clock\s*:\s*true} $line]} {
    dict set pins $pin clock true
  }
}
close $file

lassign [dict get $conditions $corner] wanted_voltage wanted_heat
verdict "liberty $corner library" [expr {$library eq "ime_array_$corner" && $cell eq "ime_array"
                                         && $voltage == $wanted_voltage && $heat == $wanted_heat}] \
  "library $library, cell $cell, $voltage V, $heat C"

same_sets "liberty $corner pins" [dict keys $pins] [dict keys $ports] "[dict size $pins] signal pins, one for each netlist port"
set flipped [dict keys [dict filter $pins script {name facts} {
  expr {[dict exists $ports $name] && [dict get $facts direction] ne [dict get $ports $name]}
}]]
verdict "liberty $corner directions" [expr {![llength $flipped]}] "direction differs from the netlist: [first $flipped]"
verdict "liberty $corner supplies" [expr {[lsort -stride 2 $supplies] eq {VDD primary_power VSS primary_ground}}] \
  "pg_pin $supplies"

set clocks [dict keys [dict filter $pins script {name facts} {dict get $facts clock}]]
verdict "liberty $corner clocks" [expr {[lsort $clocks] eq {core_clk test_clk}}] "clock pins $clocks"

# Every data port of the two core_clk interfaces is timed against core_clk.
set untimed {}
foreach name [dict keys $ports] {
  if {![regexp {^(in|out)_} $name]} {
    continue
  }
  set types [expr {[dict get $ports $name] eq "input" ? {setup_rising hold_rising} : {rising_edge}}]
  foreach type $types {
    if {![dict exists $arcs "$name $type core_clk"]} {
      lappend untimed "$name $type"
    }
  }
}
verdict "liberty $corner interface" [expr {![llength $untimed]}] "data ports without their core_clk arcs: [first $untimed]"

# ---------------------------------------------------------------- block timing
# The block's own timing at the model's corner, with an input arriving at
# the core_clk edge, an output sampled at the next edge, no derate, drive
# or load, which are the conditions that the model is written under.
switch $corner {
  typical {
    set ::env(LIB_FILES)  $::env(TYPICAL_LIB_FILES)
    set ::env(DRIVER_LIB) [string map {_SS_ _TT_} $::env(DRIVER_LIB)] ;# TT twin of the SS driver
  }
  fast {
    set ::env(LIB_FILES)  $::env(FAST_LIB_FILES)
    set ::env(DRIVER_LIB) $::env(FAST_DRIVER_LIB)
  }
}
read_libraries

set period  943.0
set inputs  {in_valid out_ready in_data[0]}
set outputs {in_ready out_valid out_data[0]}
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name test_clk -period 1250 [get_ports test_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_delay  0 -clock core_clk [get_ports $inputs]
set_output_delay 0 -clock core_clk [get_ports $outputs]
read_spef $flow_dir/6_final.spef

# A model's arc agrees with the block within 1 ps, about 0.1% of the period.
# The model replays the same timer on the same database, so the two differ
# only by the interpolation of the load table.
set tolerance 1.0

proc compare {item pairs} {
  set worst 0.0
  set words {}
  foreach {edge model block} $pairs {
    if {[string is double -strict $model] && [string is double -strict $block]} {
      set worst [expr {max($worst, abs($model - $block))}]
      lappend words [format "%s %.2f/%.2f" $edge $model $block]
    } else {
      set worst Inf
      lappend words "$edge $model/$block"
    }
  }
  verdict $item [expr {$worst <= $::tolerance}] \
    "model/block ps: [join $words ", "], worst difference [format %.3f $worst] ps"
}

# the model's table at a load, straight lines between and beyond its points
proc at_load {table load} {
  set index  [dict get $table index]
  set values [dict get $table values]
  set last   [expr {[llength $index] - 1}]
  set i 0
  while {$i < $last - 1 && $load > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

proc arc_value {key table} {
  if {![dict exists $::arcs $key $table values]} {
    return none
  }
  return [lindex [dict get $::arcs $key $table values] 0]
}

# Setup is the period less the slack from an input at the edge, and hold
# the negative hold slack.
foreach name $inputs {
  set port [get_ports $name]
  set pairs {}
  foreach edge {rise fall} {
    lappend pairs $edge [arc_value "$name setup_rising core_clk" ${edge}_constraint] \
      [expr {$period - [get_property $port slack_max_$edge]}]
  }
  compare "arc $corner $name setup" $pairs
  set pairs {}
  foreach edge {rise fall} {
    lappend pairs $edge [arc_value "$name hold_rising core_clk" ${edge}_constraint] \
      [expr {-[get_property $port slack_min_$edge]}]
  }
  compare "arc $corner $name hold" $pairs
}

# Clock to output is the latest arrival at the unloaded port. The model's
# table is read at the capacitance that the model gives the port, which is
# the port's own net.
foreach name $outputs {
  set port [get_ports $name]
  set key  "$name rising_edge core_clk"
  set load [dict get $pins $name capacitance]
  set pairs {}
  foreach edge {rise fall} {
    set estimate none
    if {[dict exists $arcs $key cell_$edge index]} {
      set estimate [at_load [dict get $arcs $key cell_$edge] $load]
    }
    lappend pairs $edge $estimate [expr {$period - [get_property $port slack_max_$edge]}]
  }
  compare "arc $corner $name clock to output" $pairs
}

# The insertion delay of core_clk, earliest and latest register, for each
# edge of the clock.
sta::with_output_to_variable report { report_clock_latency -clock core_clk -digits 4 }
set latency [dict create]
foreach line [split $report \n] {
  regexp {^(rise|fall) -> } $line -> edge
  if {[regexp {^\s*([0-9.]+)\s+([0-9.]+)\s+latency\s*$} $line -> early late]} {
    dict set latency $edge [list $early $late]
  }
}
foreach type {min_clock_tree_path max_clock_tree_path} side {0 1} {
  set pairs {}
  foreach edge {rise fall} {
    set block none
    if {[dict exists $latency $edge]} {
      set block [lindex [dict get $latency $edge] $side]
    }
    lappend pairs $edge [arc_value "core_clk $type" cell_$edge] $block
  }
  compare "arc $corner core_clk $type" $pairs
}

# ---------------------------------------------------------------- readers
set status [catch {read_liberty $model} message]
verdict "liberty $corner opensta" [expr {!$status}] "OpenSTA reads the model[expr {$status ? ": $message" : ""}]"
set status [catch {exec yosys -q -p "read_liberty -lib $model" 2>@1} message]
verdict "liberty $corner yosys" [expr {!$status}] "Yosys reads the model[expr {$status ? ": $message" : ""}]"

finish
