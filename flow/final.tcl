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

# flow/pdn.tcl leaves out every via stack over the line columns that would
# come within the M7 spacing of the other net's M7 strap. The count here must
# be zero, or the grid shorts VDD to VSS on M7.
proc supply_stack_clashes {} {
  set block [ord::get_db_block]
  set space [[[ord::get_db_tech] findLayer M7] getSpacing]
  set m7_boxes [dict create VDD {} VSS {}]
  set vias     [dict create VDD {} VSS {}]
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} continue
          set pair "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
          if {$pair in {M6-M7 M7-M8}} { dict lappend vias $name $box }
        } elseif {[[$box getTechLayer] getName] eq "M7"} {
          dict lappend m7_boxes $name $box
        }
      }
    }
  }
  set clashes 0
  foreach {name other} {VDD VSS VSS VDD} {
    foreach box [dict get $vias $name] {
      set x0 [expr {[$box xMin] - $space}]; set x1 [expr {[$box xMax] + $space}]
      set y0 [expr {[$box yMin] - $space}]; set y1 [expr {[$box yMax] + $space}]
      foreach strap [dict get $m7_boxes $other] {
        if {[$strap xMax] <= $x0 || [$strap xMin] >= $x1 || [$strap yMax] <= $y0 || [$strap yMin] >= $y1} continue
        puts [format "SUPPLY %s via at %.3f %.3f within the M7 spacing of %s" $name \
          [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $other]
        incr clashes
        break
      }
    }
  }
  puts "SUPPLY $clashes stack vias within the M7 spacing of the other net"
  return $clashes
}

if {[supply_stack_clashes] != 0} {
  error "supply stacks short the other net on M7"
}
check_power_grid -net VDD
check_power_grid -net VSS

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

set wns [sta::worst_slack -max]
set whs [sta::worst_slack -min]
set pick [pick_loop_slack]
flow_record final [format "extracted: setup WNS %.1f ps, hold WNS %.1f ps, pick loop %.1f ps" $wns $whs $pick]
