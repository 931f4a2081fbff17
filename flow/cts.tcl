# ==============================================================================
# cts.tcl  Clock tree, macro clock pins and timing repair
# ==============================================================================

set flow_corners {slow fast}
source flow/setup.tcl
read_db $out/6_repair.odb
source flow/constraints.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The register files stay on the tree builder's own macro branch, whose latency
# balancing brought them to 392 to 425 ps against 333 to 447 ps for the flops
# (slow corner). Hanging them on the nearest register leaf instead put the tag
# banks 250 ps after the launching flops, and hold repair ran out of buffers.

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# Leaves of the stock 50 um diameter reached 119 ps of clock slew at the slow
# corner once routed, against the 60 ps asked for at the typical corner.
# The tree is built without non-default rules. With double spacing on the
# root nets of the slot gates, the global route detoured them between the
# gates (60 fF and 204 ps on one net, its flops up to 250 ps late, runs N1 and
# Q1); without, it needed 5 extra iterations instead of 19 (trial N1d).
clock_tree_synthesis \
  -root_buf                      BUFx12_ASAP7_75t_L \
  -buf_list                      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size          12 \
  -sink_clustering_max_diameter  20 \
  -macro_clustering_size         2 \
  -macro_clustering_max_diameter 20 \
  -apply_ndr                     none
repair_clock_nets
source flow/clock_leaves.tcl
split_clock_leaves

join_hazard_group
write_db $out/7_cts_tree.odb

# ------------------------------------------------------------------------------
# Timing repair with the tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, so the SDC is read again now
# that the tree exists.
set ::clock_tree_built 1
source flow/constraints.tcl

source flow/clock_balance.tcl
balance_clock_tree
join_hazard_group
detailed_placement

# The margins cover the gap between these estimates and the extracted
# parasitics of sign-off, which read 24 ps worse for setup and 10 ps worse for
# hold on the first routed layout.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
source flow/fanout_copies.tcl
copy_wide_drivers cts
global_connect
join_hazard_group
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 25
# The hold buffers are freed for hold repair alone. One HB cell gives the delay
# of three or four small buffers, and every flop-to-flop hop at the fast corner
# needs some. Setup repair must never pick them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
set_dont_use [get_lib_cells */HB*xp67_ASAP7*]
join_hazard_group
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -corner slow -digits 1 > $reports/cts_timing.rpt
report_checks -path_delay min -corner fast -digits 1 >> $reports/cts_timing.rpt
write_db $out/7_cts.odb

set wns [sta::worst_slack -max]
set whs [sta::worst_slack -min]
set pick [pick_loop_slack]

# Insertion delay at the register and macro clock pins of core_clk
set arrivals {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  if {[string match ICG* [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set early [tcl::mathfunc::min {*}$arrivals]
set late  [tcl::mathfunc::max {*}$arrivals]
flow_record cts [format "%d instances, setup WNS %.1f ps, hold WNS %.1f ps, pick loop %.1f ps, core_clk insertion %.1f to %.1f ps" \
  [llength [$block getInsts]] $wns $whs $pick $early $late]
