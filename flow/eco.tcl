# ==============================================================================
# eco.tcl  Timing ECO on the routed database with extracted parasitics
# ==============================================================================

set flow_corners {slow fast}
source flow/setup.tcl
read_db $out/8_route.odb
set ::clock_tree_built 1
source flow/constraints.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_before.spef
read_spef -corner slow $out/eco_before.spef
read_spef -corner fast $out/eco_before.spef

set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
report_checks -path_delay max -corner slow -digits 1 > $reports/eco_before.rpt
report_checks -path_delay min -corner fast -digits 1 >> $reports/eco_before.rpt
report_check_types -max_slew -max_capacitance -violators >> $reports/eco_before.rpt
puts [format "ECO before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Cells as routed, to find what the repair adds or resizes
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The global router tracks the nets that change from here on.
global_route -start_incremental

# The margins are small, because these parasitics are the routed ones.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -repair_tns 100 -setup_margin 5
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
repair_timing -hold -hold_margin 4 -max_buffer_percent 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7*]

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "ECO [llength $changed] cells added or resized"

# ------------------------------------------------------------------------------
# Legal placement and routing of the changed nets
# ------------------------------------------------------------------------------

if {[llength $changed] > 0} {
  # Only new and resized cells may move, so unchanged cells are locked while
  # the placement is legalized.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_hazard_group
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Every net on a changed cell loses its wires and is routed again.
  set nets {}
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO [llength $nets] nets routed again"

  global_route -end_incremental
  detailed_route \
    -output_drc      $reports/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose         1
} else {
  global_route -end_incremental
}

write_db $out/9_eco.odb

# ------------------------------------------------------------------------------
# Extracted timing after the ECO
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_after.spef
read_spef -corner slow $out/eco_after.spef
read_spef -corner fast $out/eco_after.spef
set setup_after [sta::worst_slack -max]
set hold_after  [sta::worst_slack -min]
report_checks -path_delay max -corner slow -digits 1 > $reports/eco_after.rpt
report_checks -path_delay min -corner fast -digits 1 >> $reports/eco_after.rpt

flow_record eco [format "%d cells changed, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
  [llength $changed] $setup_before $setup_after $hold_before $hold_after]
