# ============================================================================
# metal_eco.tcl : metal-only change on a released database
# ============================================================================
# METAL_BASE  final database of the release that the change starts from
# METAL_EDIT  Tcl file of edits, written with the procs of metal_edits.tcl
# FLOW_DIR    the variant's own folder; the routed result is saved there as
#             5_4_fill.odb, from which flow/final.tcl writes the views, and
#             beside it the spare manifest with the spares the edit used
#
# An edit may only reconnect pins of cells that are already placed, spare
# cells above all. Any cell added, removed, resized or moved stops the stage.

set here [file dirname [info script]]
source [file join $here open.tcl]
source [file join $here metal_edits.tcl]

foreach name {METAL_BASE METAL_EDIT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 150 "metal_eco.tcl needs $name"
  }
}
set base_manifest [file join [file dirname $::env(METAL_BASE)] spares.txt]
if {![file exists $base_manifest]} {
  utl::error FLW 163 "no spare manifest $base_manifest beside the base"
}
read_db $::env(METAL_BASE)
set block [ord::get_db_block]

# ---------------------------------------------------------------- edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins {}
foreach net [$block getNets] {
  dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set spares_before [metal::spare_pins]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
source $::env(METAL_EDIT)
foreach line $metal::log {
  utl::info FLW 154 "edit: $line"
}

# base layers unchanged
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::warn FLW 155 "cell $name added"
    incr moved
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    utl::warn FLW 156 "cell $name resized or moved"
    incr moved
  }
}
if {$moved > 0 || [dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 157 "the edit changes the base layers"
}

# ---------------------------------------------------------------- spare manifest
# The route's save checks the spares against this copy, in which a spare
# that the edit rewired is marked used and keeps only its cell checks.
set used [metal::write_manifest $base_manifest $flow_dir/spares.txt $spares_before]
utl::info FLW 164 "spares marked used in $flow_dir/spares.txt: [expr {[llength $used] ? [join $used {, }] : "none"}]"

# ---------------------------------------------------------------- touched nets
# Nets that lost their last pin are removed; every net whose pins changed is
# routed again, and all others keep their wires.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set now [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {[dict exists $pins $name] && [dict get $pins $name] eq $now} {
    continue
  }
  if {[llength $now] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  lappend touched $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 158 "[llength $touched] nets to route: [join $touched {, }]"
if {[llength $touched] == 0} {
  utl::error FLW 159 "the edit touches no net"
}
global_route -end_incremental -allow_congestion
global_connect

# ---------------------------------------------------------------- route
# As in the ECO stage, the route runs in a session of its own on the saved
# database, and its status file says whether it ended clean.
set unrouted $flow_dir/5_4_fill_unrouted.odb
write_db $unrouted
set ::env(ECO_ROUTE_DB)      $unrouted
set ::env(ECO_ROUTE_SAVE)    5_4_fill
set ::env(ECO_ROUTE_STRIP)   $flow_dir/metal_strip.txt
set ::env(ECO_ROUTE_STATUS)  $flow_dir/metal_route_status.txt
set ::env(ECO_ROUTE_LENGTHS) $flow_dir/reports/metal_wire_after.csv
set stream [open $::env(ECO_ROUTE_STRIP) w]
puts $stream [join $touched \n]
close $stream
file mkdir $flow_dir/reports
file delete -force $::env(ECO_ROUTE_STATUS)
catch {exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
         [file join $here eco_route.tcl] >@ stdout 2>@ stderr}
if {![file exists $::env(ECO_ROUTE_STATUS)]} {
  utl::error FLW 160 "the route ended without a status"
}
set stream [open $::env(ECO_ROUTE_STATUS)]
set status [string trim [read $stream]]
close $stream
if {$status ne "routed"} {
  utl::error FLW 161 "route: $status"
}
utl::info FLW 162 "routed; the variant is $flow_dir/5_4_fill.odb"
