# ============================================================================
# spare_splice.tcl : test input, spare inverter pair spliced in
# ============================================================================
# Reads ODB and its manifest SPARES, splices the two inverters of the first
# island that has both unused into the net of the gate input nearest them,
# as a metal change leaves it before its route, and writes OUT and the
# variant's manifest OUT_SPARES.

foreach name {ODB SPARES OUT OUT_SPARES} {
  if {![info exists ::env($name)]} {
    error "spare_splice.tcl needs $name"
  }
}
read_db $::env(ODB)
source [file join [file dirname [info script]] .. .. flow metal_edits.tcl]
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------- pair
set stream [open $::env(SPARES)]
set used {}
while {[gets $stream line] >= 0} {
  if {![string match #* $line] && [llength $line] == 11} {
    lappend used [lindex $line 1]
  }
}
close $stream
set first NULL
for {set island 0} {$island < 100} {incr island} {
  set pair [list [format spare_%02d_inv_0 $island] [format spare_%02d_inv_1 $island]]
  if {[$block findInst [lindex $pair 0]] eq "NULL"} {
    break
  }
  if {[lindex $pair 0] ni $used && [lindex $pair 1] ni $used} {
    set first [$block findInst [lindex $pair 0]]
    break
  }
}
if {$first eq "NULL"} {
  error "no island with both inverters unused"
}

# ---------------------------------------------------------------- load
# The nearest input of a logic gate on a signal net that another logic
# cell drives, away from tie cells, flops and the clock tree.
lassign [centre $first] origin_x origin_y
set best {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![regexp {^(NAND|NOR|AND|OR|XOR|XNOR|AOI|OAI)\d} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - $origin_x) + abs($y - $origin_y)}]
  if {[llength $best] && $distance >= [lindex $best 0]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && ![string match spare_* [[$other getInst] getName]]} {
        set driver [[[$other getInst] getMaster] getName]
      }
    }
    if {[regexp {^(NAND|NOR|AND|OR|XOR|XNOR|AOI|OAI|INV)\d} $driver]} {
      set best [list $distance "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]]
      break
    }
  }
}
if {![llength $best]} {
  error "no gate input to splice into near [$first getName]"
}

# ---------------------------------------------------------------- splice
lassign $best distance load net
set before [metal::spare_pins]
metal::splice_pair {*}$pair $load
set marked [metal::write_manifest $::env(SPARES) $::env(OUT_SPARES) $before]
puts [format "splice: %s and %s into %s before %s, %.1f um away; marked used: %s" \
  {*}$pair $net $load [expr {double($distance) / [$block getDbUnitsPerMicron]}] [join $marked {, }]]
write_db $::env(OUT)
