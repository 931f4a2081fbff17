# ==============================================================================
# final.tcl  Fill, extraction and hand-off views
# ==============================================================================

set flow_corners {slow fast}
source flow/setup.tcl
read_db $out/9_eco.odb
set ::clock_tree_built 1
source flow/constraints.tcl

# ------------------------------------------------------------------------------
# Supply stacks
# ------------------------------------------------------------------------------

# flow/pdn.tcl puts a via stack (M5 to M8) at every crossing of an M5 strap
# over the line columns with an M8 strap of the same net, without looking at
# the other net's M7 straps. With line column 1 at x 84.89 um, the stacks of
# two VDD straps and one VSS strap over it come within the M7 spacing of the
# other net's M7 straps (sign-off found a VDD-to-VSS short on M7 at 90.304,
# 19.360 um). A stack whose M6-M7 or M7-M8 via comes that close is taken out
# whole; its M5 strap keeps the stacks at its other crossings, and the grid
# check below must still find every shape connected.
proc supply_stack_cleanup {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set m7    [$tech findLayer M7]
  set space [$m7 getSpacing]
  set m7_boxes [dict create VDD {} VSS {}]
  set vias     [dict create VDD {} VSS {}]
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} continue
          set pair "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
          if {$pair in {M5-M6 M6-M7 M7-M8}} { dict lappend vias $name [list $pair $box] }
        } elseif {[[$box getTechLayer] getName] eq "M7"} {
          dict lappend m7_boxes $name $box
        }
      }
    }
  }
  set removed 0
  foreach {name other} {VDD VSS VSS VDD} {
    set centres [dict create]
    foreach entry [dict get $vias $name] {
      lassign $entry pair box
      if {$pair eq "M5-M6"} continue
      set x0 [expr {[$box xMin] - $space}]; set x1 [expr {[$box xMax] + $space}]
      set y0 [expr {[$box yMin] - $space}]; set y1 [expr {[$box yMax] + $space}]
      foreach strap [dict get $m7_boxes $other] {
        if {[$strap xMax] <= $x0 || [$strap xMin] >= $x1 || [$strap yMax] <= $y0 || [$strap yMin] >= $y1} continue
        dict set centres "[expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}]" 1
      }
    }
    foreach entry [dict get $vias $name] {
      lassign $entry pair box
      set key "[expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}]"
      if {![dict exists $centres $key]} continue
      puts [format "SUPPLY %s stack via %s at %.3f %.3f removed" $name $pair \
        [ord::dbu_to_microns [lindex [split $key ,] 0]] [ord::dbu_to_microns [lindex [split $key ,] 1]]]
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  puts "SUPPLY $removed stack vias removed"
  return $removed
}

supply_stack_cleanup
check_power_grid -net VDD
check_power_grid -net VSS
if {[supply_stack_cleanup] != 0} {
  error "supply stacks still short the other net after the clean-up"
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Rows hold LVT and SLVT cells on sites of their own, so each flavour
# needs its own fillers.
set fillers {}
foreach flavour {L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement

# ------------------------------------------------------------------------------
# Extraction and timing
# ------------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

write_db  $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef

report_checks -path_delay max -corner slow -digits 1 > $reports/final_timing.rpt
report_checks -path_delay min -corner fast -digits 1 >> $reports/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_timing.rpt
report_power -corner slow > $reports/final_power.rpt
