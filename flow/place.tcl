# ==============================================================================
# place.tcl  Timing-driven global placement and scan stitching
# ==============================================================================

source flow/setup.tcl
read_db $out/4_scan.odb
source flow/constraints.tcl

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# A density of 0.55 in place of 0.60 gave 29 ps more setup slack after repair
# and 1.4% less wire at global route (run L2 against L1).
global_placement -timing_driven -routability_driven -density 0.55

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

# Every cell and macro pin of VDD and VSS must be on its net, because CI stops
# here. The grid check itself waits for legal rows in the repair stage.
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}
write_db $out/5_place.odb

flow_record place "[llength [[ord::get_db_block] getInsts]] instances, [llength $chains] chains"
