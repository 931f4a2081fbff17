# ==============================================================================
# eco_access.tcl  Pin access of a late change's database, ahead of its route
# ==============================================================================

# The router's pin access chooses each cell's access points together, so that
# the vias of neighbouring pins agree. Run inside the route of
# flow/eco_lroute.tcl, it would skip the clock pins of the held (special)
# clock nets, and choose the data, scan and enable pins' points without
# the held clock vias beside them: in trial H1 (runs/r19) the first pass left
# 2,799 markers, 2,219 of them end-of-line keep-outs against held clock
# wiring, and the third pass 2,558, with DRT-1231 on scan pins. So the pin
# access runs here, in a session of its own on the unheld database, and is
# written into it; the route then reads those points (-no_pin_access).
# ECO_ROUTE_IN is read and written in place.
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
