# ============================================================================
# check_cells.tcl : SLVT share and utilization of a database
# ============================================================================

set slvt_limit       35.0
set utilization_low  48.0
set utilization_high 48.5

if {[info exists ::env(ODB)]} {
  set database $::env(ODB)
} else {
  set database $::env(FLOW_DIR)/$::env(STAGE).odb
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($::dbu * $::dbu)}]
}

# ---------------------------------------------------------------- cells
# Taps and end caps (one master here), ties, fill, decaps and antenna
# cells are physical only and are not counted as cells.
set physical {
  CORE_WELLTAP        "taps and end caps"
  ENDCAP              "end caps"
  ENDCAP_PRE          "end caps"
  ENDCAP_POST         "end caps"
  ENDCAP_TOPLEFT      "end caps"
  ENDCAP_TOPRIGHT     "end caps"
  ENDCAP_BOTTOMLEFT   "end caps"
  ENDCAP_BOTTOMRIGHT  "end caps"
  CORE_TIEHIGH        "ties"
  CORE_TIELOW         "ties"
  CORE_SPACER         "fill and decaps"
  CORE_ANTENNACELL    "antenna cells"
}

set cells         0
set macros        0
set excluded      [dict create]
set vt_counts     [dict create SL 0 L 0 R 0 other 0]
set cell_area     0.0
set physical_area 0.0
set macro_area    0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set box    [$inst getBBox]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + [area $box]}]
    continue
  }

  # utilization counts every cell but fill and decaps, the same cells as
  # the placed figure of check_floorplan.tcl
  if {![$master isFiller]} {
    set cell_area [expr {$cell_area + [area $box]}]
  }

  if {[dict exists $physical $type]} {
    dict incr excluded [dict get $physical $type]
    if {![$master isFiller]} {
      set physical_area [expr {$physical_area + [area $box]}]
    }
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  } else {
    dict incr vt_counts other
  }
}

puts [format "cells      %6d standard cells, %d macros, in %s" $cells $macros [file tail $database]]
dict for {words count} $excluded {
  puts [format "excluded   %6d %s" $count $words]
}
dict for {vt count} $vt_counts {
  puts [format "vt         %6d %-5s %6.2f%%" $count $vt [expr {$cells ? 100.0 * $count / $cells : 0}]]
}

# ---------------------------------------------------------------- SLVT share
if {$cells == 0} {
  puts "CELLS FAIL the database holds no standard cells"
  incr failures
} else {
  set slvt [expr {100.0 * [dict get $vt_counts SL] / $cells}]
  set words [format "SLVT %.2f%% of cells (%d of %d), limit %.0f%%" \
    $slvt [dict get $vt_counts SL] $cells $slvt_limit]
  if {$slvt > $slvt_limit} {
    puts "CELLS FAIL $words"
    incr failures
  } else {
    puts "CELLS PASS $words"
  }
}

# ---------------------------------------------------------------- utilization
set core_area   [area [$block getCoreArea]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set parts [format "(%.1f um2 cells + %.1f um2 macros) / %.1f um2 core" $cell_area $macro_area $core_area]
puts [format "area       %.1f um2 of counted cells, %.1f um2 of taps, end caps and ties" \
  [expr {$cell_area - $physical_area}] $physical_area]
if {$utilization < $utilization_low} {
  puts [format "CELLS FAIL utilization %.2f%% below %.1f%%, %s" $utilization $utilization_low $parts]
  incr failures
} elseif {$utilization > $utilization_high} {
  puts [format "CELLS FAIL utilization %.2f%% above %.1f%%, %s" $utilization $utilization_high $parts]
  incr failures
} else {
  puts [format "CELLS PASS utilization %.2f%% within %.1f%% to %.1f%%, %s" \
    $utilization $utilization_low $utilization_high $parts]
}

# ---------------------------------------------------------------- verdict
if {$failures} {
  exit 1
}
