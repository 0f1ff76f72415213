# ============================================================================
# metal_edits.tcl : edit procs and spare manifest of a metal change
# ============================================================================

namespace eval metal {
  variable log {}
}

proc metal::iterm {name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 151 "no cell for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 152 "no pin $name"
  }
  return $iterm
}

# odb refuses to move a pin of a dont_touch cell, or one on a dont_touch
# net, and the spare gates, tie cells and tie nets all carry the mark. It is
# lifted for the move and set again, since the spare check compares it.
proc metal::move_pin {term net} {
  set lifted {}
  foreach object [list [$term getInst] [$term getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend lifted $object
    }
  }
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  if {$net ne "NULL"} {
    $term connect $net
  }
  foreach object $lifted {
    $object setDoNotTouch 1
  }
}

proc metal::connect {pin net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
  }
  move_pin [iterm $pin] $net
  variable log
  lappend log "connect $pin $net_name"
}

proc metal::disconnect {pin} {
  move_pin [iterm $pin] NULL
  variable log
  lappend log "disconnect $pin"
}

# Two spare inverters in series between a net's driver and one of its
# loads: the logic is unchanged and only wires move.
proc metal::splice_pair {first second load} {
  set net [[iterm $load] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 153 "$load is on no net"
  }
  set name [$net getName]
  connect $first/A  $name
  connect $first/Y  ${first}_splice
  connect $second/A ${first}_splice
  connect $second/Y ${second}_splice
  connect $load     ${second}_splice
}

# ---------------------------------------------------------------- spare manifest
# The net of every pin of every spare cell, taken before the edit.
proc metal::spare_pins {} {
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set pins [$inst getName] [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $pins
}

# Copies the base manifest to out, with an eleventh field "used" on the line
# of every spare whose pins differ from before. Lines already marked stay
# so. Returns the spares marked here.
proc metal::write_manifest {base out before} {
  set now [spare_pins]
  set marked {}
  set input [open $base]
  set output [open $out w]
  while {[gets $input line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      puts $output $line
      continue
    }
    if {[catch {llength $line} count] || !($count == 10 || ($count == 11 && [lindex $line 10] eq "used"))} {
      close $input
      close $output
      file delete $out
      utl::error FLW 165 "line of [file tail $base] not understood: $line"
    }
    set name [lindex $line 1]
    if {$count == 10 && [dict exists $before $name] && [dict exists $now $name] &&
        [dict get $before $name] ne [dict get $now $name]} {
      lappend line used
      lappend marked $name
    }
    puts $output $line
  }
  close $input
  close $output
  return $marked
}
