# ==============================================================================
# setup.tcl  Libraries and cell restrictions for the OpenROAD stages
# ==============================================================================

set out      $::env(FLOW_OUT)
set reports  $out/reports
set platform $::env(FLOW_HOME)/platforms/asap7
set started  [clock seconds]
file mkdir $reports

# Each stage ends with one line of figures in the run record.
proc flow_record {stage figures} {
  set channel [open $::out/RUNS.txt a]
  puts $channel [format "%s  %-9s %5d s  %s" [clock format [clock seconds] -format {%Y-%m-%d %H:%M}] \
    $stage [expr {[clock seconds] - $::started}] $figures]
  close $channel
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Placement is judged at the slow corner alone. Stages that repair hold set
# flow_corners to {slow fast} before sourcing this file.
if {![info exists flow_corners]} {
  set flow_corners {slow}
}
define_corners {*}$flow_corners
source $platform/liberty_suppressions.tcl

set corner_tag [dict create slow SS fast FF typical TT]
foreach corner $flow_corners {
  set tag [dict get $corner_tag $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      read_liberty -corner $corner $::env(FLOW_LIB)/asap7sc7p5t_[format $group $vt $tag].lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }

  # The register files have a typical view only, derated in constraints.tcl.
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_32x46.lib
}

# ------------------------------------------------------------------------------
# Hazard fence
# ------------------------------------------------------------------------------

# Buffers that a repair or the clock tree put inside the hazard fence join its
# group before each legalization, since the fence is exclusive to the group.
proc join_hazard_group {} {
  set block [ord::get_db_block]
  set region [$block findRegion hazard]
  if {$region eq "NULL"} {
    return 0
  }
  set group [lindex [$region getGroups] 0]
  set fence [lindex [$region getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "FLOW $joined new cells joined the hazard group"
  return $joined
}

# ------------------------------------------------------------------------------
# Pick loop
# ------------------------------------------------------------------------------

# Slack of the loop from the ready flops through the pick and the row
# reduction back to them, at the worst loaded corner (specification 4.3).
proc pick_loop_slack {} {
  set ready [get_cells -quiet {u_hazard.ready_q*}]
  if {[llength $ready] == 0} {
    error "no ready flops of the pick loop"
  }
  set path [find_timing_paths -from $ready -to $ready -path_delay max]
  if {[llength $path] == 0} {
    error "no timed path in the pick loop"
  }
  return [get_property [lindex $path 0] slack]
}
