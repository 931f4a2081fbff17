# ==============================================================================
# eco_wire.tcl  A net's routed wire read from a DEF file and written back
# ==============================================================================

# A late change may put back the start's wiring of a clock-tree net that its
# route rewired (flow/eco_restore.tcl). The start's wiring is read from its
# DEF file, the routed DEF that the flow writes with each database: the
# NETS section's ROUTED statements as OpenROAD writes them (a layer, points
# with an optional extension, '*' for a repeated coordinate, via names and
# RECT patches). Anything else in a wiring statement (TAPER, MASK, VIRTUAL,
# a non-default rule, SHAPE) stops the stage, since it would not be put back
# as it was.

# The wiring statements of the named nets from a DEF's NETS section, as a
# dict {net {statement ...}}; each statement is the text from ROUTED or NEW
# to the next ROUTED, NEW, '+' or ';'. A name not found stops the stage.
proc eco_def_wiring {path names} {
  set wanted [dict create]
  foreach name $names { dict set wanted $name 1 }
  set result [dict create]
  set channel [open $path]
  set state before
  set current ""
  set text ""
  while {[gets $channel line] >= 0} {
    if {$state eq "before"} {
      if {[string match "NETS *" $line]} { set state nets }
      continue
    }
    if {[string match "END NETS*" $line]} break
    set trimmed [string trim $line]
    if {[string match "- *" $trimmed]} {
      if {$current ne ""} { dict set result $current [eco_def_statements $current $text] }
      set name [lindex [split $trimmed " "] 1]
      set current [expr {[dict exists $wanted $name] ? $name : ""}]
      set text ""
    }
    if {$current ne ""} { append text " " $trimmed }
  }
  if {$current ne ""} { dict set result $current [eco_def_statements $current $text] }
  close $channel
  if {$state ne "nets"} { error "ECO wire: $path has no NETS section" }
  foreach name $names {
    if {![dict exists $result $name]} { error "ECO wire: net $name is not in $path" }
  }
  return $result
}

# Split a net's text into its wiring statements
proc eco_def_statements {name text} {
  set start [string first "+ ROUTED " $text]
  if {$start < 0} { error "ECO wire: net $name has no ROUTED wiring in the start's DEF" }
  set rest [string range $text [expr {$start + 9}] end]
  # The wiring ends at the next '+' keyword or the closing ';'
  if {[regexp -indices {\s\+\s|;} $rest where]} {
    set rest [string range $rest 0 [expr {[lindex $where 0] - 1}]]
  }
  set statements {}
  foreach part [split [regsub -all {\s+NEW\s+} [string trim $rest] "\n"] "\n"] {
    set part [string trim $part]
    if {$part ne ""} { lappend statements $part }
  }
  return $statements
}

# Write the statements as the net's wire (the net must have none)
proc eco_encode_wire {net statements} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  if {[$net getWire] ne "NULL"} { error "ECO wire: [$net getName] has a wire already" }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach statement $statements {
    set tokens [regexp -all -inline {\S+} $statement]
    set layer [$tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} { error "ECO wire: no layer [lindex $tokens 0] in '$statement'" }
    $encoder newPath $layer ROUTED
    set x ""
    set y ""
    set i 1
    set n [llength $tokens]
    while {$i < $n} {
      set token [lindex $tokens $i]
      if {$token eq "("} {
        set close [lsearch -start $i $tokens ")"]
        if {$close < 0} { error "ECO wire: unclosed point in '$statement'" }
        set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
        if {[llength $values] ni {2 3}} { error "ECO wire: unparsed point in '$statement'" }
        lassign $values px py ext
        if {$px ne "*"} { set x $px }
        if {$py ne "*"} { set y $py }
        if {![string is integer -strict $x] || ![string is integer -strict $y]} {
          error "ECO wire: unparsed point in '$statement'"
        }
        if {$ext eq ""} {
          $encoder addPoint $x $y
        } else {
          if {![string is integer -strict $ext]} { error "ECO wire: unparsed extension in '$statement'" }
          $encoder addPoint $x $y $ext
        }
        set i [expr {$close + 1}]
      } elseif {$token eq "RECT"} {
        set values [lrange $tokens [expr {$i + 1}] [expr {$i + 6}]]
        if {[lindex $values 0] ne "(" || [lindex $values 5] ne ")"} { error "ECO wire: unparsed RECT in '$statement'" }
        lassign [lrange $values 1 4] dx1 dy1 dx2 dy2
        foreach v [list $dx1 $dy1 $dx2 $dy2] {
          if {![string is integer -strict $v]} { error "ECO wire: unparsed RECT in '$statement'" }
        }
        $encoder addRect $dx1 $dy1 $dx2 $dy2
        set i [expr {$i + 7}]
      } elseif {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $token] && $token ni {TAPER TAPERRULE MASK VIRTUAL STYLE SHAPE}} {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $token]
          if {$via eq "NULL"} { error "ECO wire: no via $token in '$statement'" }
          $encoder addVia $via
        }
        incr i
      } else {
        error "ECO wire: unparsed '$token' in '$statement'"
      }
    }
  }
  $encoder end
  return $wire
}
