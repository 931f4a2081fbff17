# ==============================================================================
# eco_droute.tcl  Detailed route of the touched nets of an ECO
# ==============================================================================

# A late change routes 9_eco_groute.odb into 9_eco.odb; the flow's own buffer
# round names its files in ECO_ROUTE_IN and ECO_ROUTE_OUT.
source flow/setup.tcl
set route_in  [expr {[info exists ::env(ECO_ROUTE_IN)]  ? $::env(ECO_ROUTE_IN)  : "9_eco_groute.odb"}]
set route_out [expr {[info exists ::env(ECO_ROUTE_OUT)] ? $::env(ECO_ROUTE_OUT) : "9_eco.odb"}]
read_db $out/$route_in

set revision $::env(ECO_REVISION)
set block    [ord::get_db_block]

# Pins left without an access point in an earlier attempt (DRT-1231) lose
# their nets' wires as well, so the router can reach them from new wiring.
set released 0
if {[info exists ::env(ECO_ACCESS)] && [file exists $::env(ECO_ACCESS)]} {
  set channel [open $::env(ECO_ACCESS)]
  foreach name [lsort -unique [split [string trim [read $channel]] "\n"]] {
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin]} { error "ECO route: unparsed pin $name" }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "ECO route: no cell $inst_name" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr released
  }
  close $channel
}
puts "ECO route: $released nets released for pins without access"

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc           $reports/eco_route_drc.rpt \
  -droute_end_iter      64 \
  -verbose              1

set violations [detailed_route_num_drvs]
if {$violations != 0} {
  write_db $out/9_eco_markers.odb
  error "ECO $revision: $violations router violations left"
}

write_db $out/$route_out
flow_record route "$revision: 0 router violations, $released nets released for pin access"
