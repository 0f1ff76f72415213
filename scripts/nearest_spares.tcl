# ============================================================================
# nearest_spares.tcl : spare cells nearest a cell or a point
# ============================================================================
# NEAR is a cell name or a point "x y" in um; the database is ODB, or
# FLOW_DIR/STAGE.odb. COUNT limits the list (default 10), MASTER keeps
# spares whose master matches a pattern (NAND2*), and ALL=1 also lists
# spares that a metal fix has already used.

if {![info exists ::env(NEAR)]} {
  puts "nearest_spares.tcl needs NEAR, a cell name or \"x y\" in um"
  exit 1
}
if {[info exists ::env(ODB)]} {
  set database $::env(ODB)
} else {
  set database $::env(FLOW_DIR)/$::env(STAGE).odb
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set count  [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 10}]
set master_pattern [expr {[info exists ::env(MASTER)] ? $::env(MASTER) : "*"}]
set show_used [expr {[info exists ::env(ALL)] && $::env(ALL)}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ---------------------------------------------------------------- origin
set near $::env(NEAR)
if {[llength $near] == 2 && [string is double [lindex $near 0]] && [string is double [lindex $near 1]]} {
  set origin [list [expr {[lindex $near 0] * $dbu}] [expr {[lindex $near 1] * $dbu}]]
  set what [format "(%.3f, %.3f) um" {*}$near]
} else {
  set inst [$block findInst $near]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $near]]
  }
  if {$inst eq "NULL"} {
    puts "no cell $near in [file tail $database]"
    exit 1
  }
  set origin [centre $inst]
  set what [format "%s at (%.3f, %.3f) um" [$inst getName] \
    [expr {[lindex $origin 0] / $dbu}] [expr {[lindex $origin 1] / $dbu}]]
}

# ---------------------------------------------------------------- spares
# A tied input can be lifted off its tie, and an open output can take a
# load, in metal alone. A spare flop's QN already feeds its chain, so a fix
# that uses the flop adds its load there and rewires D.
set found {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match spare_* $name] || [string match TIE* $master] || ![string match $master_pattern $master]} {
    continue
  }
  set inputs {}
  set outputs {}
  set used 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set flop_control [expr {[string match SDF* $master] && $pin ne "D"}]
    if {[$iterm isInputSignal] && !$flop_control} {
      if {$net ne "NULL" && [regexp {^spare_\d+_(high|low)$} [$net getName] -> level]} {
        lappend inputs "$pin=$level"
      } else {
        set used 1
      }
    } elseif {[$iterm isOutputSignal]} {
      set loads [expr {$net eq "NULL" ? 0 : [$net getITermCount] - 1 + [$net getBTermCount]}]
      if {[string match SDF* $master]} {
        lappend outputs "$pin=chain"
      } elseif {$loads == 0} {
        lappend outputs "$pin=open"
      } else {
        set used 1
      }
    }
  }
  set free [concat $inputs $outputs]
  if {$used && !$show_used} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {(abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])) / $dbu}]
  lappend found [list $distance $name $master [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [expr {$used ? "used" : "free"}] [join $free " "]]
}

if {![llength $found]} {
  puts "no spare cell matches $master_pattern in [file tail $database]"
  exit 1
}

# ---------------------------------------------------------------- list
puts "spare cells nearest $what in [file tail $database], Manhattan distance between centres"
puts [format "%9s  %-22s %-22s %9s %9s  %-5s %s" "distance" "cell" "master" "x (um)" "y (um)" "state" "pins"]
foreach item [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {
  puts [format "%9.1f  %-22s %-22s %9.3f %9.3f  %-5s %s" {*}$item]
}
