# ============================================================================
# eco_route.tcl : the ECO stage's detailed route, in a session of its own
# ============================================================================
# eco.tcl saves its repaired, unrouted database and calls this script on it,
# once for each attempt. A route that stops keeps its partial wires and its
# state in the session, and a second route in the same session began from
# 585 violations on full_08, so each attempt starts a new session from the
# saved database.
#
# ECO_ROUTE_DB      the repaired database before the route
# ECO_ROUTE_STRIP   file of net names whose wires are destroyed before the
#                   route, one a line, or the single line '*' for every
#                   signal net (the route then runs in the guides alone)
# ECO_ROUTE_STATUS  file written at the end: 'routed', or
#                   'no_access PIN' when the router stops with DRT-1231, or
#                   'failed MESSAGE' on any other error
# ECO_ROUTE_LENGTHS detailed wire length of every net, written after a
#                   route that ends
#
# ECO_ROUTE_SAVE    stage name the routed database is saved as (default
#                   5_3_eco; 5_3_test_eco for flow/test_eco.tcl)
#
# On 'routed' the database is saved under that stage name.

source [file join [file dirname [info script]] open.tcl]

proc route_status {text} {
  set stream [open $::env(ECO_ROUTE_STATUS) w]
  puts $stream $text
  close $stream
}

set save_name [expr {[info exists ::env(ECO_ROUTE_SAVE)] ? $::env(ECO_ROUTE_SAVE) : "5_3_eco"}]
read_db $::env(ECO_ROUTE_DB)
set block [ord::get_db_block]

set stream [open $::env(ECO_ROUTE_STRIP)]
set names [split [string trim [read $stream]] \n]
close $stream
set stripped 0
if {$names eq "*"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  utl::info FLW 71 "every signal net stripped ($stripped wired): the route runs in the guides"
} else {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      route_status "failed net $name is not in the database"
      utl::error FLW 72 "net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  utl::info FLW 70 "[llength $names] nets to route, $stripped of them still wired and stripped here"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  M4-$::env(MAX_ROUTING_LAYER)

set route_log ""
if {[catch {tee -variable route_log [list detailed_route \
              -output_drc $flow_dir/reports/${save_name}_drc.rpt \
              -or_seed 42 \
              -verbose 1]} message]} {
  if {[regexp {Pin (\S+) does not have access point} "$route_log\n$message" -> pin]} {
    route_status "no_access $pin"
  } else {
    route_status "failed [string map {\n { }} $message]"
  }
  utl::error FLW 73 "detailed route stopped: $message"
}

suppress_message GRT 240
report_wire_length -net * -detailed_route -file $::env(ECO_ROUTE_LENGTHS)
unsuppress_message GRT 240

save_stage $save_name
route_status routed
