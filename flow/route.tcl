# ==============================================================================
# route.tcl  Detailed route on the global route's guides
# ==============================================================================

source flow/setup.tcl
read_db $out/8_groute.odb

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc           $reports/route_drc.rpt \
  -droute_end_iter      64 \
  -verbose              1

write_db $out/8_route.odb
