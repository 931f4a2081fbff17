# ==============================================================================
# eco_skew.tcl  core_clk skew by threshold swaps of clock-tree cells
# ==============================================================================

# The tree is balanced at the clock tree stage on placement parasitics. Once
# routed, the branches below the slot gates' leaf groups arrive up to 60 ps
# later than that balance saw: their parent nets run up to 58 um to the group
# buffers, with up to 40 ps of wire delay at SS, and the input slew slows the
# group buffer too (run Q4, runs/r15). A second balance on the global route
# raised the early registers past the unit clock gates and their enables
# missed setup (trial T3, runs/r14). Here the late branches are made faster
# instead: an LVT clock-tree cell and its SLVT twin share footprint and pins,
# so a swap leaves every wire in place.
#
# ECO_STEP=pick times core_clk at SS on extracted parasitics. For every clock
# pin later than the earliest by more than target_ps, the cells on its clock
# path are walked from the pin towards the root, and up to per_path LVT cells
# with an SLVT twin are picked, until a cell drives a pin that arrives within
# floor_ps of the earliest. One swap takes 3 to 8 ps off the cells below it,
# so with per_path swaps a round no pin can end before the earliest. The
# picks go to eco_skew_<round>.txt; ECO_STEP=apply swaps them in a session of
# its own, because swapMaster crashes with a SPEF loaded. The make recipe
# runs rounds until one picks nothing, at most four.

set flow_corners {slow}
source flow/setup.tcl
set step  $::env(ECO_STEP)
set round $::env(ECO_ROUND)
read_db $out/9_eco_work.odb

set block   [ord::get_db_block]
set tech_db [ord::get_db]
set picks   $out/eco_skew_$round.txt

set target_ps 70.0
set floor_ps  25.0
set per_path  3

if {$step eq "apply"} {
  set channel [open $picks]
  set applied 0
  while {[gets $channel line] >= 0} {
    lassign $line name twin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ECO skew: no instance $name" }
    set master [$tech_db findMaster $twin]
    if {$master eq "NULL"} { error "ECO skew: no cell $twin" }
    $inst swapMaster $master
    incr applied
  }
  close $channel
  check_placement
  write_db $out/9_eco_work.odb
  puts "ECO skew round $round applied $applied swaps"
  exit
}

set ::clock_tree_built 1
source flow/constraints.tcl

# The swaps move no wire, so the first round's extraction serves every round.
set spef $out/eco_skew.spef
if {$round == 1} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
if {![file exists $spef]} { error "ECO skew: $spef missing" }
read_spef -corner slow $spef

# Clock pins of core_clk, clock gates left out (as the own clock-tree check)
set sinks {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} { error "ECO skew: no database pin for [get_full_name $pin]" }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} { error "ECO skew: no arrival at [get_full_name $pin]" }
  lappend sinks [list $iterm $arrival]
}
if {[llength $sinks] == 0} { error "ECO skew: no clock pins of core_clk" }
set earliest 1e9
set latest  -1e9
foreach sink $sinks {
  set arrival [lindex $sink 1]
  set earliest [expr {min($earliest, $arrival)}]
  set latest   [expr {max($latest, $arrival)}]
}

# Each pin's clock path, cell by cell towards the root, and the earliest pin
# that each cell drives
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend path $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $path
}
set first_of [dict create]
set paths {}
foreach sink $sinks {
  lassign $sink iterm arrival
  set path [clock_path $iterm]
  lappend paths [list $arrival $path]
  foreach inst $path {
    set name [$inst getName]
    if {![dict exists $first_of $name] || $arrival < [dict get $first_of $name]} {
      dict set first_of $name $arrival
    }
  }
}

set chosen [dict create]
set late 0
foreach entry $paths {
  lassign $entry arrival path
  if {$arrival <= $earliest + $target_ps} continue
  incr late
  set taken 0
  foreach inst $path {
    if {[dict get $first_of [$inst getName]] < $earliest + $floor_ps} break
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master]} continue
    set twin [$tech_db findMaster [regsub {_L$} $master _SL]]
    if {$twin eq "NULL"} continue
    dict set chosen [$inst getName] [$twin getName]
    if {[incr taken] >= $per_path} break
  }
}

set channel [open $picks w]
dict for {name twin} $chosen { puts $channel [list $name $twin] }
close $channel
set summary [format "round %d: core_clk at SS %.1f to %.1f ps, skew %.1f ps, %d pins over %.0f ps, %d swaps picked" \
  $round $earliest $latest [expr {$latest - $earliest}] $late $target_ps [dict size $chosen]]
puts "ECO skew $summary"
flow_record skew $summary
