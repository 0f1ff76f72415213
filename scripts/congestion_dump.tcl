# ============================================================================
# congestion_dump.tcl : routing demand and capacity per gcell
# ============================================================================
# Reads ODB (or FLOW_DIR/STAGE.odb) and writes DUMP, a text file that
# scripts/congestion_map.py draws. Capacity and usage come from the gcell
# grid that the global router leaves in the block. Usage there includes the
# tracks that the power grid, the macros and the layer adjustment take, so
# the routed demand is counted apart from the route guides.

if {[info exists ::env(ODB)]} {
  set database $::env(ODB)
} else {
  set database $::env(FLOW_DIR)/$::env(STAGE).odb
}
if {![file exists $database]} {
  utl::error FLW 140 "$database does not exist"
}
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# ---------------------------------------------------------------- inputs
set guide_count 0
foreach net [$block getNets] {
  incr guide_count [llength [$net getGuides]]
}
if {$guide_count == 0} {
  utl::error FLW 141 "[file tail $database] has no route guides"
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 142 "[file tail $database] has no gcell grid"
}

set layers {}
set layer_names {}
set first [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set last  [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
for {set level $first} {$level <= $last} {incr level} {
  lappend layers [$tech findRoutingLayer $level]
  lappend layer_names [[$tech findRoutingLayer $level] getName]
}

set die     [$block getDieArea]
set columns [$grid getGridX]
set rows    [$grid getGridY]
set column_count [llength $columns]
set row_count    [llength $rows]

# ---------------------------------------------------------------- demand
# The router keeps the usage of the edge from a gcell to its east or north
# neighbour in that gcell, so a guide counts in every gcell of its span but
# the last. The clock rules cost one track a gcell here, as in the router.
array set demand {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set name  [$layer getName]
    if {$name ni $layer_names} {
      continue
    }
    set box [$guide getBox]
    set x0 [lsearch -sorted -integer -bisect $columns [$box xMin]]
    set x1 [lsearch -sorted -integer -bisect $columns [expr {[$box xMax] - 1}]]
    set y0 [lsearch -sorted -integer -bisect $rows [$box yMin]]
    set y1 [lsearch -sorted -integer -bisect $rows [expr {[$box yMax] - 1}]]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      for {set y $y0} {$y <= $y1} {incr y} {
        for {set x $x0} {$x < $x1} {incr x} {
          incr demand($name,$x,$y)
        }
      }
    } else {
      for {set x $x0} {$x <= $x1} {incr x} {
        for {set y $y0} {$y < $y1} {incr y} {
          incr demand($name,$x,$y)
        }
      }
    }
  }
}

# ---------------------------------------------------------------- dump
set out [open $::env(DUMP) w]
puts $out "database [file tail $database]"
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $out "layers $layer_names"
puts $out "columns [lmap x $columns {um $x}] [um [$die xMax]]"
puts $out "rows [lmap y $rows {um $y}] [um [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}

# capacity, usage and demand of every layer, one line a gcell
for {set x 0} {$x < $column_count} {incr x} {
  for {set y 0} {$y < $row_count} {incr y} {
    set line "gcell $x $y"
    foreach layer $layers {
      set name [$layer getName]
      append line [format " %d %d %d" [expr {int([$grid getCapacity $layer $x $y])}] \
                     [expr {int([$grid getUsage $layer $x $y])}] \
                     [expr {[info exists demand($name,$x,$y)] ? $demand($name,$x,$y) : 0}]]
    }
    puts $out $line
  }
}
close $out
utl::info FLW 143 "$guide_count route guides, $column_count by $row_count gcells, [llength $layers] layers"
