# ==============================================================================
# route.tcl  Global and detailed routing on M2 to M7
# ==============================================================================

set flow_corners {slow fast}
source flow/setup.tcl
read_db $out/7_cts.odb
set ::clock_tree_built 1
source flow/constraints.tcl

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
# The detailed router's markers crowd M2 and M3 (spacing and end-of-line keep
# out next to pins), while M5 to M7 carried a quarter of their tracks or less
# at global route (runs/r06). Lower layers are therefore derated more, so that
# the global route lifts longer wires. Placement keeps its flat 0.25.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 25
# The hold buffers are freed for hold repair alone. One HB cell gives the delay
# of three or four small buffers, and every flop-to-flop hop at the fast corner
# needs some. Setup repair must never pick them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
set_dont_use [get_lib_cells */HB*xp67_ASAP7*]
join_hazard_group
detailed_placement
global_route -start_incremental
global_route -end_incremental
write_db $out/8_groute.odb

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route \
  -output_drc           $reports/route_drc.rpt \
  -droute_end_iter      64 \
  -verbose              1

write_db $out/8_route.odb
