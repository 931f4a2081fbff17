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

# The register files leave the tree builder, which would give them a tree of
# their own clocked well before the flops. They join a register leaf afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {wclk rclk} {
    set term [$inst findITerm $pin]
    set net  [$term getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list [$inst getName] $pin [$net getName]]
    $term disconnect
  }
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf               BUFx12_ASAP7_75t_L \
  -buf_list               {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable
repair_clock_nets

# Each macro clock pin takes the leaf net of the nearest flop that the same
# source net clocked before the tree was built.
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

foreach entry $macro_clocks {
  lassign $entry name pin source
  set macro [$block findInst $name]
  lassign [$macro getLocation] mx my
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {[[clock_source $leaf] getName] ne $source} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $mx) + abs($y - $my)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $source for $name/$pin"
  }
  [$macro findITerm $pin] connect $best
}

# ------------------------------------------------------------------------------
# Timing repair with the tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, so the SDC is read again now
# that the tree exists.
set ::clock_tree_built 1
source flow/constraints.tcl
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -corner slow -digits 1 > $reports/cts_timing.rpt
report_checks -path_delay min -corner fast -digits 1 >> $reports/cts_timing.rpt
write_db $out/7_cts.odb
