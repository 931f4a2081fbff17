# ==============================================================================
# groute.tcl  Global route on M2 to M7 and repairs on its parasitics
# ==============================================================================

set flow_corners {slow fast}
source flow/setup.tcl
read_db $out/7_cts.odb
set ::clock_tree_built 1
source flow/constraints.tcl

set block [ord::get_db_block]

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

# ------------------------------------------------------------------------------
# Repairs
# ------------------------------------------------------------------------------

# Routed, the far loads of a buffer with 84 loads read 393 ps at SS against
# 202 ps on these estimates (run L1, net8016). Such nets are copied before
# the tree (flow/fanout_copies.tcl). On L1's routed database, input pins over
# 200 ps on a fresh global route read at most 1.34 times as much once
# extracted (663 pins), so the slew margin here is 25%.
estimate_parasitics -global_routing
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -repair_tns 100 -setup_margin 25
# The hold buffers are freed for hold repair alone. One HB cell gives the delay
# of three or four small buffers, and every flop-to-flop hop at the fast corner
# needs some. Setup repair must never pick them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
set_dont_use [get_lib_cells */HB*xp67_ASAP7*]
# Long-wire buffers can land over the back-to-back line macro columns, further
# from a free row than the placer's default search (run N1: 4 cells).
join_hazard_group
detailed_placement -max_displacement {60 60}
global_route -start_incremental
global_route -end_incremental

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# The estimates are written for the clock-pin slew readings of every corner
# and mode, which run in sessions of their own (flow/clock_slew.tcl).
estimate_parasitics -global_routing -spef_file $out/8_groute.spef
report_checks -path_delay max -corner slow -digits 1 > $reports/groute_timing.rpt
report_checks -path_delay min -corner fast -digits 1 >> $reports/groute_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/groute_timing.rpt
write_db $out/8_groute.odb

set wns [sta::worst_slack -max]
set whs [sta::worst_slack -min]
set pick [pick_loop_slack]
flow_record groute [format "%d instances, setup WNS %.1f ps, hold WNS %.1f ps, pick loop %.1f ps" \
  [llength [$block getInsts]] $wns $whs $pick]
