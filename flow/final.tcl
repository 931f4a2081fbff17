# ==============================================================================
# final.tcl  Fill, extraction and hand-off views
# ==============================================================================

set flow_corners {slow fast}
source flow/setup.tcl
read_db $out/9_eco.odb
set ::clock_tree_built 1
source flow/constraints.tcl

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
