# ==============================================================================
# constraints.tcl  Functional SDC, derates and wire parasitics
# ==============================================================================

read_sdc $::env(FLOW_SDC)

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_*]

# ------------------------------------------------------------------------------
# Wire parasitics
# ------------------------------------------------------------------------------

# Clock nets are estimated on M5, whose 19 ohm/um is far below the platform's
# 51 ohm/um average, because the tree is routed there.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Cell restrictions
# ------------------------------------------------------------------------------

# Flops without a scan twin stay out, as in synthesis.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */DFFLQx4* */DFFLQN* */DHL* */DLL*}]
