# ==============================================================================
# clock_slew.tcl  Clock-pin slew at global route, one corner and mode
# ==============================================================================

set corner $::env(SLEW_CORNER)
set mode   $::env(SLEW_MODE)
set flow_corners [list $corner]
source flow/setup.tcl
read_db $out/8_groute.odb
set ::clock_tree_built 1
set ::env(FLOW_SDC) constraints/wcb_$mode.sdc
source flow/constraints.tcl

# The global route's estimates do not depend on the corner, so the typical
# corner reads the slow corner's file.
set spef [glob -nocomplain $out/8_groute*[expr {$corner eq "fast" ? "fast" : "slow"}]*.spef]
if {[llength $spef] == 0} {
  set spef [glob -nocomplain $out/8_groute.spef]
}
if {[llength $spef] != 1} {
  error "no single parasitics file of the global route for $corner: $spef"
}
read_spef [lindex $spef 0]

# Shift mode holds every clock gate open through SE, and OpenSTA then passes no
# clock edge through the gate; the gate's CLK to GCLK slew does not depend on SE.
if {$mode eq "scan"} {
  unset_case_analysis [get_ports scan_en]
}

set limit_ps 60.0
set pins  0
set over  0
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "no slew at [get_full_name $pin]"
  }
  incr pins
  if {$slew > $limit_ps} { incr over }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$pins == 0} {
  error "no clock pins found"
}
set line [format "%s %s: %d clock pins, worst %.1f ps at %s, %d over %.0f ps" \
  [dict get $corner_tag $corner] $mode $pins $worst $worst_pin $over $limit_ps]
puts "CLOCK SLEW $line"
flow_record slew $line
