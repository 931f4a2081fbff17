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

global_placement -timing_driven -routability_driven -density 0.60

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source flow/scan_stitch.tcl

write_db $out/5_place.odb

flow_record place "[llength [[ord::get_db_block] getInsts]] instances, [llength $chains] chains"
