# ==============================================================================
# eco_netlist.tcl  Structural match of a new netlist against the database
# ==============================================================================

# Both netlists are read into the same arrays, one side each (db and new):
#   master(side,inst)   cell name
#   pins(side,inst)     list of pin net direction
#   driver(side,net)    {inst pin}, or {"" port} for an input port
# Every net then gets a structural number from its cone, equal on both sides
# when the cones are built alike from the same registers, macros and ports.
# Buffers and delay cells pass their input's number on, sizes and threshold
# flavours are ignored, inverter pairs cancel, and the inputs of symmetric
# gates are taken in any order. Registers match by name without the suffix
# that Yosys gives their type ($_DFF_P_, $_SDFFE_PN0P_).
#
# Synthesis of a changed module restructures its unchanged logic as well, and
# that reaches every cone the module feeds. Nets that carry the same RTL name
# on both sides are therefore cut points, compared one by one: a cone is built
# up to the named nets, registers, macros and ports it starts from. Yosys's own
# names (_123_) and the layout's (net123) are not cut points.
#
# Where the structure of such a cone differs, its value over 4,096 random
# patterns of its leaves, some of them biased, decides. The same pin on both sides is unchanged when
# the values are equal. A net reused from elsewhere in the database must also
# take both values in at least 3% of the patterns, since rare values of wide
# cones match by chance. The value test is no proof: the equivalence check of
# sign-off judges the result.

interp recursionlimit {} 50000

array set master {}
array set pins   {}
array set driver {}
array set number {}
array set driver_number_of {}
array set cut {}
array set register_alias {}
array set key_number {}
array set inverse {}
set next_number 0
set output_ports {}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

proc cell_function {name} {
  regsub {_ASAP7_75t_(L|SL|R)$} $name "" base
  regsub {x[0-9p]+f?$} $base "" base
  return $base
}

proc cell_kind {name} {
  set function [cell_function $name]
  if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $function]} { return register }
  if {[regexp {^ICG} $function]} { return gate }
  if {[regexp {^(BUF|HB)[0-9]*$} $function]} { return buffer }
  if {$function in {INV CKINVDC}} { return inverter }
  if {[regexp {^TIE} $function]} { return tie }
  if {[string match fakeregfile* $function]} { return macro }
  return logic
}

proc register_key {name} {
  regsub -all {\\} $name "" name
  regsub {\$_[A-Z0-9]+(_[A-Z0-9]+)*_$} $name "" name
  if {[info exists ::register_alias($name)]} { return $::register_alias($name) }
  return $name
}

# Numbers and values are taken again after registers have been paired.
proc forget_numbers {} {
  foreach name {number driver_number_of value driver_value_of} {
    array unset ::$name
    array set ::$name {}
  }
}

# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

proc plain_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} { set text [string range $text 1 end] }
  regsub {\s+\[} [string trim $text] {[} text
  return $text
}

# Pin directions come from the database's masters.
proc pin_direction {master_name pin} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "ECO netlist: no master $master_name" }
  regsub {\[[0-9]+\]$} $pin "" base
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} { set mterm [$master findMTerm $base] }
  if {$mterm eq "NULL"} { error "ECO netlist: $master_name has no pin $pin" }
  return [string tolower [$mterm getIoType]]
}

# Yosys netlist: one module, instances with named connections, buses given to
# macro pins as concatenations (most significant bit first)
proc read_new_netlist {file} {
  global master pins driver
  set channel [open $file]
  set text [read $channel]
  close $channel
  set directions [dict create]
  set buses [dict create]
  set body [string range $text [string first ";" $text] end]
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {[regexp {^wire\s+\[(\d+):(\d+)\]\s*(\S+)$} $statement -> high low bus]} {
      dict set buses [plain_name $bus] [list $high $low]
      continue
    }
    if {$statement eq "" || [regexp {^(wire|endmodule|assign)\y} $statement]} {
      if {[string match assign* $statement]} { error "ECO netlist: unexpected $statement" }
      continue
    }
    if {[regexp {^input\s+(\[\d+:\d+\]\s*)?(\S+)$} $statement -> range port]} {
      if {$range eq ""} {
        set driver(new,$port) [list "" $port]
      } else {
        regexp {\[(\d+):(\d+)\]} $range -> high low
        for {set i $low} {$i <= $high} {incr i} { set driver(new,$port\[$i\]) [list "" $port\[$i\]] }
      }
      continue
    }
    if {[regexp {^output\s+(\[\d+:\d+\]\s*)?(\S+)$} $statement -> range port]} {
      if {$range eq ""} {
        lappend ::output_ports $port
      } else {
        regexp {\[(\d+):(\d+)\]} $range -> high low
        for {set i $low} {$i <= $high} {incr i} { lappend ::output_ports $port\[$i\] }
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|[A-Za-z_][\w$.]*)\s*\((.*)\)$} $statement -> cell name connections]} {
      error "ECO netlist: unparsed statement [string range $statement 0 80]"
    }
    set name [plain_name $name]
    set master(new,$name) $cell
    set list {}
    foreach {- pin value} [regexp -all -inline {\.(\w+)\s*\(((?:[^()])*)\)} $connections] {
      set value [string trim $value]
      if {$value eq ""} continue
      if {[string index $value 0] eq "\{"} {
        set bits [split [string trim $value "{} "] ","]
        set index [llength $bits]
        foreach bit $bits {
          incr index -1
          lappend list [list "$pin\[$index\]" [plain_name $bit]]
        }
      } elseif {[dict exists $buses [plain_name $value]]} {
        lassign [dict get $buses [plain_name $value]] high low
        for {set i $low} {$i <= $high} {incr i} {
          lappend list [list "$pin\[[expr {$i - $low}]\]" "[plain_name $value]\[$i\]"]
        }
      } else {
        lappend list [list $pin [plain_name $value]]
      }
    }
    set connected {}
    foreach entry $list {
      lassign $entry pin net
      if {![dict exists $directions $cell,$pin]} {
        dict set directions $cell,$pin [pin_direction $cell $pin]
      }
      set direction [dict get $directions $cell,$pin]
      if {[regexp {^[0-9]+'h} $net]} { error "ECO netlist: constant $net on $name/$pin" }
      lappend connected [list $pin $net $direction]
      if {$direction eq "output"} { set driver(new,$net) [list $name $pin] }
    }
    set pins(new,$name) $connected
  }
}

# The database as it stands, with its instance and net names as odb gives them
proc read_db_netlist {} {
  global master pins driver
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT"} {
      set driver(db,[$net getName]) [list "" [$bterm getName]]
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master(db,$name) [[$inst getMaster] getName]
    set connected {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
      lappend connected [list $pin [$net getName] $direction]
      if {$direction eq "output"} { set driver(db,[$net getName]) [list $name $pin] }
    }
    set pins(db,$name) $connected
  }
}

# ------------------------------------------------------------------------------
# Structural numbers
# ------------------------------------------------------------------------------

proc intern {key} {
  global key_number next_number
  if {![info exists key_number($key)]} { set key_number($key) [incr next_number] }
  return $key_number($key)
}

proc pin_net {side inst pin} {
  global pins
  foreach entry $pins($side,$inst) {
    if {[lindex $entry 0] eq $pin} { return [lindex $entry 1] }
  }
  return ""
}

proc cut_name {net} {
  return [string map {\\ ""} $net]
}

# Cut points: named nets of the new netlist that the database has too, other
# than ports and clock gate outputs
proc find_cuts {} {
  global driver cut master output_ports
  set names [dict create]
  foreach key [array names driver db,*] { dict set names [cut_name [string range $key 3 end]] 1 }
  set outputs [dict create]
  foreach port $output_ports { dict set outputs $port 1 }
  foreach key [array names driver new,*] {
    set net [string range $key 4 end]
    set inst [lindex $driver($key) 0]
    if {[regexp {^_[0-9]+_$} $net] || $inst eq "" || [dict exists $outputs $net]} continue
    if {[cell_kind $master(new,$inst)] eq "gate"} continue
    if {[dict exists $names $net]} { set cut($net) 1 }
  }
  return [array size cut]
}

proc net_number {side net} {
  global number cut
  if {[info exists number($side,$net)]} { return $number($side,$net) }
  set name [cut_name $net]
  if {[info exists cut($name)]} {
    set result [intern "named:$name"]
  } else {
    set result [driver_number $side $net]
  }
  set driver_number_of($side,$net) $result
  return $result
}

# Number of a net from its driver, through a cut point at the net itself
proc driver_number {side net} {
  global master pins driver driver_number_of inverse
  if {[info exists driver_number_of($side,$net)]} { return $driver_number_of($side,$net) }
  if {![info exists driver($side,$net)]} {
    set result [intern "undriven:$side:$net"]
  } else {
    lassign $driver($side,$net) inst pin
    if {$inst eq ""} {
      set result [intern "port:$pin"]
    } else {
      set cell $master($side,$inst)
      switch [cell_kind $cell] {
        register { set result [intern "register:[register_key $inst]:$pin"] }
        macro    { set result [intern "macro:[register_key $inst]:$pin"] }
        gate     { set result [intern "gate:$side:$inst"] }
        tie      { set result [intern [cell_function $cell]] }
        buffer   { set result [net_number $side [pin_net $side $inst A]] }
        default {
          # Like pins are sorted, since the repair swaps them: A1 to A3 of an
          # OA31, and the single pins of a cell (every input of a NAND2, B and
          # C of an OA211).
          set function [cell_function $cell]
          set groups [dict create]
          foreach entry [lsort -index 0 $pins($side,$inst)] {
            lassign $entry input_pin input_net direction
            if {$direction ne "input"} continue
            set group [expr {[regexp {[0-9]$} $input_pin] ? [regsub {[0-9]+$} $input_pin ""] : "single"}]
            dict lappend groups $group [net_number $side $input_net]
          }
          set inputs {}
          dict for {group numbers} $groups { lappend inputs [join [lsort -integer $numbers] ,] }
          if {$function in {INV CKINVDC} && [info exists inverse([lindex $inputs 0])]} {
            set result $inverse([lindex $inputs 0])
          } else {
            set result [intern "$function:$pin:[join $inputs /]"]
            if {$function in {INV CKINVDC}} {
              set inverse($result) [lindex $inputs 0]
            }
          }
        }
      }
    }
  }
  set driver_number_of($side,$net) $result
  return $result
}


# ------------------------------------------------------------------------------
# Values
# ------------------------------------------------------------------------------

set value_width 4096
set value_mask  [expr {(1 << $value_width) - 1}]
array set value {}
array set driver_value_of {}
array set leaf_value {}

# Each leaf's word comes from its own name, so that the values do not depend
# on the order in which the cones are visited. The word has eight segments of
# 512 patterns in which every leaf is 1 with probability 1/2, 1/4, 3/4, 1/8,
# 7/8, 1/32, 31/32 and 1/2 again: a uniform draw alone left the grant of a
# few slots, and with it their early-close change, at 0 (trials EC6 and EC8
# of record R10).
proc leaf {key} {
  global leaf_value value_width value_mask
  if {![info exists leaf_value($key)]} {
    set seed 7
    foreach char [split $key ""] { set seed [expr {($seed * 131 + [scan $char %c]) & 0x7fffffff}] }
    set segment_width [expr {$value_width / 8}]
    set word 0
    foreach {draws combine} {1 and 2 and 2 or 3 and 3 or 5 and 5 or 1 and} {
      set segment [expr {$combine eq "and" ? (1 << $segment_width) - 1 : 0}]
      for {set draw 0} {$draw < $draws} {incr draw} {
        set bits 0
        for {set i 0} {$i < $segment_width / 16} {incr i} {
          set seed [expr {($seed * 1103515245 + 12345) & 0x7fffffff}]
          set bits [expr {($bits << 16) | ($seed >> 15)}]
        }
        set segment [expr {$combine eq "and" ? $segment & $bits : $segment | $bits}]
      }
      set word [expr {($word << $segment_width) | $segment}]
    }
    set leaf_value($key) [expr {$word & $value_mask}]
  }
  return $leaf_value($key)
}

proc balanced {word} {
  global value_width
  set count [string length [string map {0 ""} [format %llb $word]]]
  return [expr {$count >= $value_width * 3 / 100 && $count <= $value_width * 97 / 100}]
}

proc reduce {operator words} {
  set result [lindex $words 0]
  foreach word [lrange $words 1 end] { set result [expr "\$result $operator \$word"] }
  return $result
}

proc net_value {side net} {
  global value cut
  if {[info exists value($side,$net)]} { return $value($side,$net) }
  set name [cut_name $net]
  if {[info exists cut($name)]} {
    set result [leaf "named:$name"]
  } else {
    set result [driver_value $side $net]
  }
  set value($side,$net) $result
  return $result
}

proc driver_value {side net} {
  global master pins driver driver_value_of value_mask
  if {[info exists driver_value_of($side,$net)]} { return $driver_value_of($side,$net) }
  if {![info exists driver($side,$net)]} {
    set result [leaf "undriven:$side:$net"]
  } else {
    lassign $driver($side,$net) inst pin
    if {$inst eq ""} {
      set result [leaf "port:$pin"]
    } else {
      set cell $master($side,$inst)
      set function [cell_function $cell]
      switch [cell_kind $cell] {
        register { set result [leaf "register:[register_key $inst]:$pin"] }
        macro    { set result [leaf "macro:[register_key $inst]:$pin"] }
        gate     { set result [leaf "gate:$side:$inst"] }
        tie      { set result [expr {$function eq "TIEHI" ? $value_mask : 0}] }
        buffer   { set result [net_value $side [pin_net $side $inst A]] }
        inverter { set result [expr {[net_value $side [pin_net $side $inst A]] ^ $value_mask}] }
        default {
          set groups [dict create]
          set inputs {}
          foreach entry [lsort -index 0 $pins($side,$inst)] {
            lassign $entry input_pin input_net direction
            if {$direction ne "input"} continue
            set word [net_value $side $input_net]
            lappend inputs $word
            dict lappend groups [regsub {[0-9]+$} $input_pin ""] $word
          }
          set invert ""
          if {[regexp {^(N?)AND[0-9]$} $function -> invert]} {
            set result [reduce & $inputs]
          } elseif {[regexp {^(N?)OR[0-9]$} $function -> invert]} {
            set result [reduce | $inputs]
          } elseif {[regexp {^X(N?)OR2$} $function -> invert]} {
            set result [reduce ^ $inputs]
          } elseif {$function eq "MAJ"} {
            lassign $inputs a b c
            set result [expr {($a & $b) | ($b & $c) | ($a & $c)}]
          } elseif {[regexp {^AO[0-9]+$} $function]} {
            set result [reduce | [lmap words [dict values $groups] {reduce & $words}]]
          } elseif {[regexp {^AOI[0-9]+$} $function]} {
            set invert N
            set result [reduce | [lmap words [dict values $groups] {reduce & $words}]]
          } elseif {[regexp {^OA[0-9]+$} $function]} {
            set result [reduce & [lmap words [dict values $groups] {reduce | $words}]]
          } elseif {[regexp {^OAI[0-9]+$} $function]} {
            set invert N
            set result [reduce & [lmap words [dict values $groups] {reduce | $words}]]
          } else {
            error "ECO netlist: no function for $cell ($inst)"
          }
          if {$invert ne ""} { set result [expr {$result ^ $value_mask}] }
        }
      }
    }
  }
  set driver_value_of($side,$net) $result
  return $result
}

# The same pin on both sides
proc nets_match {side_a net_a side_b net_b} {
  if {[net_number $side_a $net_a] == [net_number $side_b $net_b]} { return 1 }
  return [expr {[net_value $side_a $net_a] == [net_value $side_b $net_b]}]
}

# A named net's own cone on both sides
proc drivers_match {net_a net_b} {
  if {[driver_number new $net_a] == [driver_number db $net_b]} { return 1 }
  return [expr {[driver_value new $net_a] == [driver_value db $net_b]}]
}
