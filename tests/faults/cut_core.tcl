# ============================================================================
# cut_core.tcl : deliberate test input, core narrowed from the east
# ============================================================================
# The database ODB is written to OUT, outside the repository, with the east
# edges of its core and die moved CUT um west. Rows and cells stay where
# they were, because the utilization check reads the core outline alone.

foreach name {ODB CUT OUT} {
  if {![info exists ::env($name)]} {
    error "cut_core.tcl needs $name"
  }
}
set repository [file normalize [file join [file dirname [info script]] ../..]]
set out [file normalize $::env(OUT)]
if {[string first $repository/ $out] == 0} {
  error "cut_core.tcl writes outside the repository, not to $out"
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cut   [expr {round($::env(CUT) * $dbu)}]
set core  [$block getCoreArea]
set die   [$block getDieArea]

if {$cut <= 0 || $cut >= [$core xMax] - [$core xMin]} {
  error "cut of $::env(CUT) um does not fit the core"
}

# ---------------------------------------------------------------- outline
$block setDieArea  [odb::new_Rect [$die xMin]  [$die yMin]  [expr {[$die xMax] - $cut}]  [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] - $cut}] [$core yMax]]

set core [$block getCoreArea]
puts [format "core %.3f x %.3f um after a cut of %.3f um" \
  [expr {double([$core xMax] - [$core xMin]) / $dbu}] \
  [expr {double([$core yMax] - [$core yMin]) / $dbu}] [expr {double($cut) / $dbu}]]

write_db $out
