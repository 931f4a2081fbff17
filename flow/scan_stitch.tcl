# ==============================================================================
# scan_stitch.tcl  Sixteen scan chains in placement order
# ==============================================================================

set block [ord::get_db_block]

proc scan_net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------------------

set domain [dict create]
foreach clock {core_clk cfg_clk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set domain [$inst getName] $clock
    }
  }
}

set unclocked 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain [$inst getName]]} {
    puts "SCAN [$inst getName] has no clock and is left out"
    incr unclocked
  }
}

# ------------------------------------------------------------------------------
# Synchronizer first stages
# ------------------------------------------------------------------------------

# A first stage takes its D from a flop of the other clock, directly or
# through buffers and inverters. Its QN may feed a chain but never end one,
# because the crossing check allows a first stage no load but the second.
proc source_flop {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [$driver getMaster]
    if {[$master isSequential]} { return [$driver getName] }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return "" }
    set net "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} { set net [$term getNet] }
    }
  }
  return ""
}

set first_stage [dict create]
dict for {name clock} $domain {
  set source [source_flop [$block findInst $name]]
  if {$source ne "" && [dict exists $domain $source] && [dict get $domain $source] ne $clock} {
    dict set first_stage $name 1
  }
}
puts "SCAN [dict size $first_stage] synchronizer first stages"

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Flops are cut into vertical strips of equal count. Each chain runs up the
# west half of its strip and down the east half, so it starts and ends near
# the south edge, where its ports are.
proc chain_order {names} {
  set block [ord::get_db_block]
  set points {}
  foreach name $names {
    set location [[$block findInst $name] getLocation]
    lappend points [list $name [lindex $location 0] [lindex $location 1]]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set up   [lsort -integer -index 2 [lrange $points 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $points $half end]]
  return [lmap point [concat $up $down] {lindex $point 0}]
}

proc strips {names count} {
  set block [ord::get_db_block]
  set points [lsort -integer -index 1 [lmap name $names {list $name [lindex [[$block findInst $name] getLocation] 0]}]]
  set groups {}
  set total [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last  [expr {($i + 1) * $total / $count - 1}]
    lappend groups [lmap point [lrange $points $first $last] {lindex $point 0}]
  }
  return $groups
}

set core_flops {}
set cfg_flops  {}
dict for {name clock} $domain {
  if {$clock eq "core_clk"} { lappend core_flops $name } else { lappend cfg_flops $name }
}

# Fifteen chains on core_clk from the west, then one on cfg_clk.
set chains {}
foreach group [strips $core_flops 15] {
  lappend chains [chain_order $group]
}
lappend chains [chain_order $cfg_flops]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set report [open $reports/scan_chains.txt w]
set index 0
foreach chain $chains {
  if {[llength $chain] == 0} {
    error "scan chain $index has no flops"
  }

  # A first stage at the end changes places with the nearest flop before it
  # that is not one.
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i >= 0 && [dict exists $first_stage [lindex $chain $i]]} {incr i -1} {}
  if {$i < 0} {
    error "scan chain $index holds only synchronizer first stages"
  }
  if {$i != $last} {
    set moved [lindex $chain $i]
    set chain [linsert [lreplace $chain $i $i] end $moved]
  }

  set previous [scan_net_of [$block findBTerm "scan_in\[$index\]"] "scan_in\[$index\]"]
  foreach name $chain {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [scan_net_of [$inst findITerm QN] "${name}_scan"]
    puts $report "$index $name"
  }

  # The RTL ties scan_out low: the tie and any buffer that drove only the port go.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    while {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      set driver [[lindex [$tied getITerms] 0] getInst]
      if {![regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} break
      set input "NULL"
      foreach term [$driver getITerms] {
        if {[$term isInputSignal]} { set input [$term getNet] }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
      set tied $input
    }
  }
  $port connect $previous

  puts [format "SCAN chain %2d  %-8s %5d flops  ends on %s" $index [dict get $domain [lindex $chain 0]] \
    [llength $chain] [lindex $chain end]]
  incr index
}
close $report
