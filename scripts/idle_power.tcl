# ==============================================================================
# idle_power.tcl  Standard-cell power of one activity window at TT
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ------------------------------------------------------------------------------
# Typical libraries
# ------------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120 INVBUF_%s_TT_nldm_220122 OA_%s_TT_nldm_211120 SIMPLE_%s_TT_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_32x46.lib

# ------------------------------------------------------------------------------
# Design, constraints and activity
# ------------------------------------------------------------------------------

read_db $::env(POWER_ODB)
set ::clock_tree_built 1
read_sdc constraints/wcb_func.sdc

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6
