# ==============================================================================
# handoff.tcl  Abstract and timing model of the routed block
# ==============================================================================

# One corner a session, because with several corners loaded the fast model
# takes the slow clock-to-output delays.
set corner   $::env(HANDOFF_CORNER)
set handoff  $::env(HANDOFF_OUT)
set out      $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $::env(HANDOFF_LIB)

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

# ------------------------------------------------------------------------------
# Routed block
# ------------------------------------------------------------------------------

read_db $out/final.odb
set ::clock_tree_built 1
read_sdc constraints/wcb_func.sdc
read_spef $out/final.spef

# The model leaves the input drive to the chip: with the SDC's driving cell,
# every arc from the clock port would carry that cell's delay.
set_drive 0 [all_inputs]

write_timing_model -library_name wcb_$corner -cell_name wcb $handoff/wcb_$corner.lib

if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $handoff/wcb.lef
}
