# ==============================================================================
# handoff.tcl  Abstract, timing models and resolved constraints
# ==============================================================================

set step     $::env(HANDOFF_STEP)
set handoff  $::env(HANDOFF_OUT)
set out      $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $::env(HANDOFF_LIB)

# OpenSTA on its own, which reads the constraints back, has its own name for
# the kit's suppression of the Liberty warning STA-1212.
if {[info commands suppress_message] ne ""} {
  source $platform/liberty_suppressions.tcl
} else {
  suppress_msg 1212
}

# Libraries of one corner, for the named scene or for the session
proc read_corner {corner {scene ""}} {
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      read_liberty {*}$option $::lib_dir/asap7sc7p5t_[format $group $vt $corner].lib
    }
    read_liberty {*}$option $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }

  # The register files have a typical view only, derated in the constraints.
  read_liberty {*}$option $::platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty {*}$option $::platform/lib/NLDM/fakeregfile_32x46.lib
}

if {$step ni {model sdc check timing}} {
  error "unknown step $step"
}

# ------------------------------------------------------------------------------
# Timing model and abstract
# ------------------------------------------------------------------------------

if {$step eq "model"} {
  # One corner a session, because with several corners loaded the fast
  # model takes the slow clock-to-output delays.
  set corner $::env(HANDOFF_CORNER)
  read_corner $corner

  read_db $out/final.odb
  set ::clock_tree_built 1
  read_sdc constraints/wcb_func.sdc
  read_spef $out/final.spef

  # The model leaves the input drive to the chip: with the SDC's driving
  # cell, every arc from the clock port would carry that cell's delay.
  set_drive 0 [all_inputs]

  write_timing_model -library_name wcb_$corner -cell_name wcb $handoff/wcb_$corner.lib

  if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $handoff/wcb.lef
  }
}

# ------------------------------------------------------------------------------
# Resolved constraints
# ------------------------------------------------------------------------------

if {$step eq "sdc"} {
  # The port budgets of the source SDC count from the register nearest the
  # mean clock arrival. With all three corners loaded, that register is the
  # one nearest the mean at every corner, so one file serves each corner.
  set mode $::env(HANDOFF_MODE)
  set source_sdc constraints/wcb_$mode.sdc
  define_corners SS TT FF
  foreach corner {SS TT FF} {
    read_corner $corner $corner
  }

  # Parasitics before the constraints, so that the arrivals are the extracted ones
  read_db $out/final.odb
  read_spef $out/final.spef
  set ::clock_tree_built 1
  read_sdc $source_sdc

  foreach clock {core_clk cfg_clk} {
    foreach corner {SS TT FF} {
      puts [format "HANDOFF %s %s mean arrival %s %.1f ps" $mode $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }

  set written $handoff/wcb_$mode.sdc.written
  write_sdc -no_timestamp $written
  set channel [open $written]
  set body [read $channel]
  close $channel

  # Each corner has its own copy of a register-file library, so write_sdc
  # repeats their derates once a corner. Repeated commands are dropped.
  set kept {}
  set seen [dict create]
  set command {}
  foreach line [split [string trimright $body \n] \n] {
    append command $line \n
    if {[string index $line end] eq "\\"} continue
    if {[string index $command 0] eq "#" || ![dict exists $seen $command]} {
      append kept $command
      dict set seen $command 1
    }
    set command {}
  }
  set body $kept

  # Plain SDC commands and object queries only
  set text [string map [list "\\\n" " "] $body]
  set sdc_commands {
    current_design create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
    set_clock_latency set_clock_transition set_clock_groups set_input_delay set_output_delay
    set_driving_cell set_drive set_load set_input_transition set_timing_derate set_case_analysis
    set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
    set_max_transition set_max_capacitance set_max_fanout set_units
  }
  set object_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers list
  }
  set faults {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set command [lindex [regexp -inline {^\S+} $line] 0]
    if {$command ni $sdc_commands} {
      lappend faults "command $command"
    }
    regsub -all {\{[^{}]*\}} $line {} bare
    foreach {match inner} [regexp -all -inline {\[([^\s\]]+)} $bare] {
      if {$inner ni $object_commands} {
        lappend faults "call $inner"
      }
    }
  }
  foreach word {source /opt mean_arrival clock_arrival} {
    if {[string first $word $body] >= 0} {
      lappend faults "text $word"
    }
  }
  if {[llength $faults]} {
    error "HANDOFF $mode SDC is not resolved ($written): [join [lsort -unique $faults] {, }]"
  }
  file delete $written

  set channel [open $handoff/wcb_$mode.sdc w]
  puts $channel "# =============================================================================="
  puts $channel "# wcb_$mode.sdc  Resolved $mode constraints of the hand-off"
  puts $channel "# =============================================================================="
  puts $channel ""
  puts $channel "# Generated file, do not edit. Written by make handoff (flow/handoff.tcl)"
  puts $channel "# from $source_sdc, read on the routed block in"
  puts $channel "# [file normalize $out] with its SPEF and the clock tree built."
  puts $channel "# Every value is a number. Port delays count from the clock arrival at the"
  puts $channel "# named register clock pin (-reference_pin), the one nearest the mean"
  puts $channel "# arrival at SS, TT and FF."
  puts $channel ""
  puts $channel "set_units -time ps -capacitance fF"
  puts $channel ""
  puts -nonewline $channel $body
  close $channel
  puts "HANDOFF $mode SDC resolved, [llength [split [string trim $body] \n]] lines"
}

# ------------------------------------------------------------------------------
# Read-back of the resolved constraints
# ------------------------------------------------------------------------------

# Runs in OpenSTA on the hand-off netlist alone, where the sign-off helper is
# never sourced. Written again, the constraints must match the file.
if {$step eq "check"} {
  set mode $::env(HANDOFF_MODE)
  read_corner TT
  read_verilog $handoff/wcb.v
  link_design wcb
  read_sdc $handoff/wcb_$mode.sdc

  if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
    error "HANDOFF $mode SDC loaded the sign-off helper"
  }

  set rewritten $handoff/wcb_$mode.sdc.check
  write_sdc -no_timestamp $rewritten
  foreach name [list $handoff/wcb_$mode.sdc $rewritten] {
    set channel [open $name]
    set lines {}
    foreach line [split [read $channel] \n] {
      if {[string index $line 0] ne "#" && [string trim $line] ne "" && ![string match set_units* $line]} {
        lappend lines $line
      }
    }
    close $channel
    lappend texts $lines
  }
  # OpenSTA writes the derates of the two register files in either order, so
  # the commands are compared as sorted lists.
  if {[lsort [lindex $texts 0]] ne [lsort [lindex $texts 1]]} {
    error "HANDOFF $mode SDC read back differs from the file ($rewritten)"
  }
  file delete $rewritten
  puts "HANDOFF $mode SDC read back, [llength [lindex $texts 0]] commands"
}

# ------------------------------------------------------------------------------
# Timing of the shipped views
# ------------------------------------------------------------------------------

# Runs in OpenSTA with one corner's libraries, on the hand-off netlist, SPEF
# and resolved constraints alone, as chip integration reads them. The worst
# setup and hold slack and their endpoints go into the hand-off notes.
if {$step eq "timing"} {
  set mode   $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  read_corner $corner
  read_verilog $handoff/wcb.v
  link_design wcb
  read_spef $handoff/wcb.spef
  read_sdc $handoff/wcb_$mode.sdc

  foreach {check min_max} {setup max hold min} {
    set ends [find_timing_paths -path_delay $min_max -sort_by_slack -group_path_count 1]
    if {[llength $ends] == 0} {
      error "HANDOFF $mode $corner: no $check path"
    }
    set end [lindex $ends 0]
    puts [format "HANDOFF TIMING %s %s %s %s ps %s" $mode $corner $check \
            [sta::format_time [$end slack] 1] [get_full_name [$end pin]]]
  }
}
