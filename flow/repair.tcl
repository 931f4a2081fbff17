# ==============================================================================
# repair.tcl  Port buffers, electrical repair, legal placement, timing
# ==============================================================================

source flow/setup.tcl
read_db $out/5_place.odb
source flow/constraints.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports

# Case analysis holds scan_en at 0, which hides its 12,000 loads from the
# repair, so it is released for the electrical repair and held again after.
unset_case_analysis [get_ports scan_en]

repair_design -slew_margin 20 -cap_margin 20

# Buffers left with more than 24 loads get copies (flow/fanout_copies.tcl).
source flow/fanout_copies.tcl
copy_wide_drivers repair
global_connect
set_case_analysis 0 [get_ports scan_en]

set region [$block findRegion hazard]
set fence [lindex [$region getBoundaries] 0]
join_hazard_group
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/6_repair.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set timing $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $timing
report_checks -path_delay max -from [get_cells u_hazard.*] -to [get_cells u_hazard.*] -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_tns >> $timing
report_wns >> $timing
report_design_area

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set pick [pick_loop_slack]
puts [format "REPAIR WNS %.1f ps, TNS %.1f ps, pick loop %.1f ps" $wns $tns $pick]

# Cell, macro and hazard fence figures
set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set fence_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} { incr cells }
  if {[$inst getGroup] ne "NULL"} { set fence_area [expr {$fence_area + $area}] }
}
set fence_density 0.0
if {$region ne "NULL"} {
  set fence_density [expr {100.0 * $fence_area * $dbu * $dbu / (double([$fence getDX]) * [$fence getDY])}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "REPAIR cells %d, utilization %.1f%%, hazard fence %.1f%%" $cells $utilization $fence_density]

flow_record repair [format "%d cells, utilization %.1f%%, hazard fence %.1f%%, WNS %.1f ps, TNS %.1f ps, pick loop %.1f ps" \
  $cells $utilization $fence_density $wns $tns $pick]
