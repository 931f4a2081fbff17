# ==============================================================================
# eco_access.tcl  Pin access of a late change's database, ahead of its route
# ==============================================================================

# Pin access run by the router with held (special) nets covers only the
# routed nets' pins and then crashed while writing access points back
# (signal 11 in odb::dbITerm::setAccessPoint, runs/r09, trial ET5). So the
# pin access of a late change runs here, in a session of its own on the
# unheld database, and is written into it; the held route of
# flow/eco_lroute.tcl then reads those points (-no_pin_access). On eco2 the
# held route's markers were the same with this access as with the router's
# own (trials CH1 and CH5, runs/r19). ECO_ROUTE_IN is read and written in
# place.
source flow/setup.tcl
set route_in [expr {[info exists ::env(ECO_ROUTE_IN)] ? $::env(ECO_ROUTE_IN) : "9_eco_groute.odb"}]
read_db $out/$route_in
set_routing_layers -signal M2-M7 -clock M4-M7
pin_access

# Every placed cell with a connected signal pin must now have access points.
set block [ord::get_db_block]
set none 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPinAccessIdx] >= 0} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} { incr none; break }
  }
}
if {$none > 0} { error "ECO access: $none cells with connected pins have no access points" }
write_db $out/$route_in
puts "ECO access: pin access written to $route_in"
