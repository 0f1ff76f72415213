# ============================================================================
# check_handoff_sdc.tcl : a mode's hand-off SDC read into the timer
# ============================================================================

set handoff $::env(HANDOFF_DIR)
set signoff $::env(SIGNOFF_RUN)
set mode    $::env(CHECK_MODE)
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
  puts "HANDOFF CHECK $::mode: $::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}

proc first {names} {
  if {![llength $names]} {
    return none
  }
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

# ---------------------------------------------------------------- files
set delivered $handoff/ime_array_$mode.sdc
set netlist   $handoff/ime_array.v
set reference $signoff/timing/$mode/SS/effective.sdc
set sources   $::env(MODE_SDC_FILES)

set missing [lmap path [concat $delivered $netlist $sources] {expr {[file exists $path] ? [continue] : $path}}]
if {![llength $sources]} {
  lappend missing "sign-off's constraint files for $mode"
}
verdict "sdc $mode files" [expr {![llength $missing]}] "missing: [first $missing]"
if {[llength $missing]} {
  finish
}

# ---------------------------------------------------------------- timer sessions
# Each set of files is read in a session of its own on the delivered
# netlist with the kit's SS libraries, since a session cannot drop its
# clocks. The table holds the session's unit, its warnings and its clocks.
proc read_clocks {files {copy ""}} {
  set table [file tempfile path]
  close $table
  set ::env(NETLIST)     $::netlist
  set ::env(SDC_FILES)   $files
  set ::env(CLOCK_TABLE) $path
  if {$copy ne ""} {
    set ::env(SDC_COPY) $copy
  } else {
    unset -nocomplain ::env(SDC_COPY)
  }
  set script [file join [file dirname [info script]] sdc_clocks.tcl]
  if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_CORES) $script 2>@1} output]} {
    file delete $path
    set lines [lsearch -all -inline -regexp [split $output \n] {^(Error|\[ERROR)}]
    error "the session stopped: [first $lines]"
  }

  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  file delete $path

  set result [dict create unit "" warnings {} clocks [dict create]]
  foreach line $lines {
    if {![string is list $line]} {
      error "unparsed table line '$line'"
    }
    switch -- [lindex $line 0] {
      unit {
        dict set result unit [lindex $line 1]
      }
      warning {
        dict lappend result warnings [lindex $line 1]
      }
      clock {
        lassign $line - name kind period edges pins
        set numbers [lmap time [concat $period $edges] {string is double -strict $time}]
        if {[llength $line] != 6 || [llength $edges] < 2 || 0 in $numbers} {
          error "unparsed clock line '$line'"
        }
        dict set result clocks $name [dict create kind $kind period $period edges $edges pins $pins]
      }
      default {
        error "unparsed table line '$line'"
      }
    }
  }
  if {[dict get $result unit] eq ""} {
    error "the table gives no time unit"
  }
  return $result
}

set copy [file tempfile copy_path]
close $copy
set read_ok 1
foreach {side files written} [list delivered $delivered $copy_path sign-off $sources ""] {
  if {[catch {read_clocks $files $written} result]} {
    verdict "sdc $mode read $side" 0 $result
    set read_ok 0
    continue
  }
  dict set sessions $side $result
  set warnings [dict get $result warnings]
  verdict "sdc $mode read $side" [expr {![llength $warnings]}] \
    "[lmap path $files {file tail $path}] read in [dict get $result unit], [dict size [dict get $result clocks]] clocks, warnings: [first $warnings]"
}
if {!$read_ok} {
  verdict "sdc $mode clocks" 0 "not compared, since a session did not read its files"
  file delete $copy_path
  finish
}

# ---------------------------------------------------------------- clocks
# The delivered file must give every clock of sign-off's files with the
# same kind, sources, period and edges, to within 1 fs.
set tolerance 0.001

# period, then the edges in braces
proc shown {times} {
  set words [format %.3f [lindex $times 0]]
  if {[llength $times] > 1} {
    append words " {[join [lmap time [lrange $times 1 end] {format %.3f $time}]]}"
  }
  return $words
}

set ours   [dict get $sessions delivered clocks]
set theirs [dict get $sessions sign-off clocks]
set missing [lmap name [dict keys $theirs] {expr {[dict exists $ours $name] ? [continue] : $name}}]
set extra   [lmap name [dict keys $ours] {expr {[dict exists $theirs $name] ? [continue] : $name}}]
set differ  {}
set periods {}
foreach name [lsort [dict keys $theirs]] {
  lappend periods "$name [shown [dict get $theirs $name period]]"
  if {![dict exists $ours $name]} {
    continue
  }
  set have [dict get $ours $name]
  set want [dict get $theirs $name]
  foreach key {kind pins} {
    if {[dict get $have $key] ne [dict get $want $key]} {
      lappend differ "$name $key {[dict get $have $key]} against {[dict get $want $key]}"
    }
  }
  set times_have [concat [dict get $have period] [dict get $have edges]]
  set times_want [concat [dict get $want period] [dict get $want edges]]
  set same [expr {[llength $times_have] == [llength $times_want]}]
  foreach a $times_have b $times_want {
    if {$same && abs($a - $b) > $tolerance} {
      set same 0
    }
  }
  if {!$same} {
    lappend differ "$name [shown $times_have] against [shown $times_want]"
  }
}
set ok [expr {![llength $missing] && ![llength $extra] && ![llength $differ]}]
verdict "sdc $mode clocks" $ok \
  "periods in ps as sign-off's files give them: [first $periods]; missing: [first $missing]; extra: [first $extra]; differing: [first $differ]"

# ---------------------------------------------------------------- sign-off's copy
# The delivered file, written back from the timer as sign-off writes its
# own copy, must equal what sign-off's SS session read, less the comments.
if {![file exists $reference]} {
  verdict "sdc $mode" 0 "no constraints of sign-off's SS session at $reference"
} else {
  set texts {}
  foreach path [list $copy_path $reference] {
    set file [open $path]
    lappend texts [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*(#|$)}]
    close $file
  }
  lassign $texts ours theirs
  set line 0
  while {$line < max([llength $ours], [llength $theirs]) && [lindex $ours $line] eq [lindex $theirs $line]} {
    incr line
  }
  set words "[llength $ours] lines read back against [llength $theirs] lines of sign-off's SS session"
  if {$ours ne $theirs} {
    append words ", first difference: '[string range [lindex $ours $line] 0 79]'"
  }
  verdict "sdc $mode" [expr {$ours eq $theirs}] $words
}
file delete $copy_path

finish
