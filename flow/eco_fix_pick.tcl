# ==============================================================================
# eco_fix_pick.tcl  Picks of the buffer ECO, from extracted parasitics
# ==============================================================================

# One session for each corner and mode, as sign-off times them: ECO_CORNER is
# FF or TT (the hold corner), always with SS for the setup guard; ECO_MODE is
# func or scan. The first session (FF, func) extracts and writes the SPEF that
# the others read. Clock-pin slew is picked at TT in func mode, where the
# specification sets its limit.
#
# Output: $out/eco_fix_<corner>_<mode>.txt, one pick a line (see eco_fix.tcl).

set out      $::env(FLOW_OUT)
set reports  $out/reports
set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(ECO_CORNER)
set mode     $::env(ECO_MODE)
set started  [clock seconds]

# Targets: hold slack after the fix, and the clock-pin slew that leaves a
# margin under the 60 ps limit for the difference between this extraction and
# sign-off's.
set hold_target_ps  1.5
set clock_slew_ps  54.0

define_corners hold slow
source $platform/liberty_suppressions.tcl
foreach {scene tag} [list hold $corner slow SS] {
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      read_liberty -corner $scene $::env(FLOW_LIB)/asap7sc7p5t_[format $group $vt $tag].lib
    }
    read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $scene $platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty -corner $scene $platform/lib/NLDM/fakeregfile_32x46.lib
}
read_db $out/9_eco_work.odb
set ::clock_tree_built 1
set ::env(FLOW_SDC) constraints/wcb_$mode.sdc
source flow/constraints.tcl

set spef $out/eco_fix.spef
if {$corner eq "FF" && $mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef -corner hold $spef
read_spef -corner slow $spef

set picks [open $out/eco_fix_${corner}_$mode.txt w]

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

# Delay at the hold corner and at SS of each delay cell with a light load, from
# the first entries of the Liberty tables (ps).
set hold_cells {
  HB1xp67_ASAP7_75t_L {FF 10 TT 14 SS 21}
  HB2xp67_ASAP7_75t_L {FF 16 TT 22 SS 31}
  HB3xp67_ASAP7_75t_L {FF 22 TT 30 SS 42}
  HB4xp67_ASAP7_75t_L {FF 30 TT 40 SS 55}
}

set report $reports/eco_fix_hold_${corner}_$mode.rpt
report_checks -path_delay min -corner hold -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max [expr {$hold_target_ps - 1e-3}] -format end -digits 2 > $report
set hold_picks 0
set hold_skipped 0
set channel [open $report]
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+)\s+\(\S+\)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> pin required arrival slack]} continue
  set deficit [expr {$hold_target_ps - $slack}]
  set setup [get_property [get_pins $pin] slack_max]
  set chosen ""
  foreach {cell delays} $hold_cells {
    set chosen $cell
    if {0.9 * [dict get $delays $corner] >= $deficit} break
  }
  if {$setup ne "INF" && $setup < 1.05 * [dict get $hold_cells $chosen SS] + 10.0} {
    puts "ECO hold pick skipped at $pin: hold $slack ps, setup $setup ps"
    incr hold_skipped
    continue
  }
  puts $picks [list hold $pin $chosen $slack]
  incr hold_picks
}
close $channel
puts "ECO $corner $mode: $hold_picks hold picks, $hold_skipped skipped for setup"

# ------------------------------------------------------------------------------
# Clock-pin slew
# ------------------------------------------------------------------------------

set clock_picks 0
if {$corner eq "TT" && $mode eq "func"} {
  set block [ord::get_db_block]
  set bad [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew_ps} {
      dict lappend bad [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
  }
  dict for {net_name over} $bad {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}} {
      puts "ECO clock leaf $net_name not driven by a tree buffer, left"
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    # The far half of the sinks, by distance from the driver, moves to the copy.
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list [expr {abs($x - $dx) + abs($y - $dy)}] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set sinks [lsort -real -index 0 $sinks]
    set keep [expr {[llength $sinks] / 2}]
    set moved {}
    foreach sink [lrange $sinks $keep end] { lappend moved [lindex $sink 1] }
    puts $picks [list clock $net_name $moved]
    puts "ECO clock leaf $net_name: [llength $over] pins over $clock_slew_ps ps, [llength $moved] of [llength $sinks] sinks move"
    incr clock_picks
  }
}
close $picks
puts "ECO $corner $mode: $clock_picks clock leaves picked"
