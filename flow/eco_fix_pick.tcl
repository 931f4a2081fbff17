# ==============================================================================
# eco_fix_pick.tcl  Picks of the buffer ECO, from extracted parasitics
# ==============================================================================

# One session for each corner and mode, as sign-off times them: ECO_CORNER is
# FF or TT (the hold corner), always with SS for the setup guard; ECO_MODE is
# func or scan. The first session (FF, func) extracts and writes the SPEF that
# the others read. Clock-pin slew is picked in a session of its own, ECO_MODE
# clock, with the func constraints and TT alone loaded, since a pin's slew
# property gives the worst over every loaded corner.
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
set hold_target_ps  3.0
set clock_slew_ps  54.0

set scenes [expr {$mode eq "clock" ? [list hold $corner] : [list hold $corner slow SS]}]
define_corners {*}[dict keys $scenes]
source $platform/liberty_suppressions.tcl
foreach {scene tag} $scenes {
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
set ::env(FLOW_SDC) constraints/wcb_[expr {$mode eq "scan" ? "scan" : "func"}].sdc
source flow/constraints.tcl

set spef $out/eco_fix.spef
if {$corner eq "FF" && $mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
foreach scene [dict keys $scenes] { read_spef -corner $scene $spef }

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

set hold_picks 0
set hold_skipped 0
if {$mode ne "clock"} {
set report $reports/eco_fix_hold_${corner}_$mode.rpt
report_checks -path_delay min -corner hold -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max [expr {$hold_target_ps - 1e-3}] -format end -digits 2 > $report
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
}
puts "ECO $corner $mode: $hold_picks hold picks, $hold_skipped skipped for setup"

# ------------------------------------------------------------------------------
# Split of a net whose far loads see too much slew
# ------------------------------------------------------------------------------

# The loads are cut into groups along the longer side of the net, one group
# for each step_ps of the worst slew. The group nearest the driver stays; each
# other group is written as a pick of the given kind, and gets a copy of the
# driver at its centre, fed from the driver's own input net.
proc eco_split {kind net_name worst step_ps} {
  set net [[ord::get_db_block] findNet $net_name]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] ok dx dy
  set groups [expr {max(2, int(ceil($worst / $step_ps)))}]
  set sinks {}
  set xs {}; set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    lappend sinks [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend xs $x; lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  set size [expr {int(ceil([llength $sinks] / double($groups)))}]
  set parts {}
  for {set i 0} {$i < [llength $sinks]} {incr i $size} {
    lappend parts [lrange $sinks $i [expr {$i + $size - 1}]]
  }
  set nearest -1
  set best 1e30
  for {set i 0} {$i < [llength $parts]} {incr i} {
    set cx 0.0; set cy 0.0
    foreach sink [lindex $parts $i] { set cx [expr {$cx + [lindex $sink 0]}]; set cy [expr {$cy + [lindex $sink 1]}] }
    set n [llength [lindex $parts $i]]
    set d [expr {abs($cx / $n - $dx) + abs($cy / $n - $dy)}]
    if {$d < $best} { set best $d; set nearest $i }
  }
  for {set i 0} {$i < [llength $parts]} {incr i} {
    if {$i == $nearest} continue
    set moved {}
    foreach sink [lindex $parts $i] { lappend moved [lindex $sink 2] }
    puts $::picks [list $kind $net_name $moved]
  }
  return [list [llength $sinks] [llength $parts]]
}

# ------------------------------------------------------------------------------
# Clock-pin slew
# ------------------------------------------------------------------------------

set clock_picks 0
if {$mode eq "clock"} {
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
    set worst 0.0
    foreach pin_name $over { set worst [expr {max($worst, [get_property [get_pins $pin_name] slew_max])}] }
    lassign [eco_split clock $net_name $worst 45.0] sinks parts
    puts [format "ECO clock leaf %s: %d pins over %.0f ps, worst %.1f ps, %d sinks in %d groups" \
      $net_name [llength $over] $clock_slew_ps $worst $sinks $parts]
    incr clock_picks
  }
}

# ------------------------------------------------------------------------------
# Data slew
# ------------------------------------------------------------------------------

# A data net with a load over the slew limit at the hold corner or at SS (both
# loaded in a functional session) is split like a clock leaf, one group for
# each 150 ps of its worst slew, where a buffer or an inverter drives it. A
# net with one or two loads gets a repeater half way instead.
set slew_picks 0
if {$mode eq "func"} {
  set block [ord::get_db_block]
  set report $reports/eco_fix_slew_$corner.rpt
  report_check_types -max_slew -violators -digits 2 > $report
  set worst_of [dict create]
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} continue
    set sta_net [get_nets -quiet -of_objects [get_pins $pin]]
    if {[llength $sta_net] != 1} {
      puts "ECO slew pin $pin has no net, left"
      continue
    }
    set net_name [[sta::sta_to_db_net $sta_net] getName]
    if {![dict exists $worst_of $net_name] || $slew > [dict get $worst_of $net_name]} {
      dict set worst_of $net_name $slew
    }
  }
  close $channel
  dict for {net_name worst} $worst_of {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "ECO slew net $net_name not found" }
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL"} {
      puts "ECO slew net $net_name has no driver or is not a signal net, left"
      continue
    }
    if {[llength [$net getITerms]] >= 4 && (![regexp {^(BUF|INV)x} [[[$driver getInst] getMaster] getName]] ||
        [[$driver getInst] findITerm A] eq "NULL")} {
      puts "ECO slew net $net_name not driven by a buffer or inverter, left"
      continue
    }
    if {[llength [$net getITerms]] < 4} {
      # One to two far loads: a repeater half way along the net.
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
      }
      puts $picks [list repeater $net_name $loads]
      puts [format "ECO slew net %s: worst %.1f ps on %d loads, a repeater" $net_name $worst [llength $loads]]
      incr slew_picks
      continue
    }
    lassign [eco_split slew $net_name $worst 150.0] sinks parts
    puts [format "ECO slew net %s: worst %.1f ps, %d loads in %d groups" $net_name $worst $sinks $parts]
    incr slew_picks
  }
}
puts "ECO $corner $mode: $slew_picks data nets picked for slew"
close $picks
puts "ECO $corner $mode: $clock_picks clock leaves picked"
