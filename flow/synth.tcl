# ==============================================================================
# synth.tcl  Yosys synthesis of wcb to ASAP7 at the slow corner
# ==============================================================================

yosys -import
package require json

set out      $::env(FLOW_OUT)
set started  [clock seconds]
set reports  $out/reports
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $reports

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Cells map to LVT first and may take SLVT, both at SS. Flops and clock gates
# come from the LVT sequential library alone.
set seq_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    lappend logic_libs $::env(FLOW_LIB)/asap7sc7p5t_[format $group $vt].lib
  }
}
set macro_libs [list \
  $platform/lib/NLDM/fakeregfile_64x64.lib \
  $platform/lib/NLDM/fakeregfile_32x46.lib]
set macro_names {fakeregfile_64x64 fakeregfile_32x46}

foreach lib [concat $logic_libs [list $seq_lib] $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Only flops with a scan twin may be mapped (DFFHQNx1 becomes SDFHx1), and
# the platform keeps the smallest drive strengths out to ease congestion.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFHQNx2* DFFHQNx3* DFFLQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ------------------------------------------------------------------------------
# Read RTL
# ------------------------------------------------------------------------------

set channel [open $::env(FLOW_DESIGN)]
set design  [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy --top $top]
foreach module [concat $macro_names wcb_icg] {
  lappend slang_args --blackboxed-module $module
}
foreach directory [dict get $design inc] {
  lappend slang_args -I$directory
}
read_slang {*}$slang_args {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# The six units stay modules until mapping is done, so that their cells can be
# counted and their instance names survive into the flat netlist.
set units {wcb_ingress wcb_lookup wcb_slot_ctl wcb_hazard wcb_drain wcb_csr}
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 $unit*
}

synth -top $top -flatten -run :fine -noabc
synth -top $top -run fine: -noabc
opt -purge

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# SE of the inferred gates is tied low here and joined to scan_en by the scan step.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4
techmap -map flow/wcb_icg_map.v

# ------------------------------------------------------------------------------
# Flops and logic mapping
# ------------------------------------------------------------------------------

splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D 1000
setundef -zero
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# ------------------------------------------------------------------------------
# Cells per unit
# ------------------------------------------------------------------------------

set stat_args {}
foreach lib [concat $logic_libs [list $seq_lib] $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $reports/synth_units.txt stat {*}$stat_args -top $top
tee -q -o $out/synth_units.json stat -json {*}$stat_args -top $top

set channel [open $out/synth_units.json]
set modules [dict get [json::json2dict [read $channel]] modules]
close $channel

set table [open $reports/synth_cells.txt w]
puts $table [format "%-14s %-14s %8s %8s %6s %10s" unit module cells flops icgs area_um2]
foreach {module record} $modules {
  set name [string trimleft $module \\]
  set flops 0
  set gates 0
  dict for {type count} [dict get $record num_cells_by_type] {
    if {[regexp {^(DFF|SDF|ASYNC)} $type]} { incr flops $count }
    if {[regexp {^ICG} $type]} { incr gates $count }
  }
  puts $table [format "%-14s %-14s %8d %8d %6d %10.1f" [lindex [split $name {$}] 0] $name \
    [dict get $record num_cells] $flops $gates [dict get $record area]]
}
close $table

# ------------------------------------------------------------------------------
# Flat netlist
# ------------------------------------------------------------------------------

# Cells get public names before flattening, so each one carries its unit's
# instance path (u_hazard.gate_12) into the netlist.
yosys rename -enumerate -pattern gate_% c:*
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
tee -q -o $reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# ------------------------------------------------------------------------------
# Run record
# ------------------------------------------------------------------------------

tee -q -o $out/synth_flat.json stat -json {*}$stat_args
set channel [open $out/synth_flat.json]
set flat [dict get [json::json2dict [read $channel]] modules \\$top]
close $channel

set slvt  0
set flops 0
set gates 0
dict for {type count} [dict get $flat num_cells_by_type] {
  if {[string match *_ASAP7_75t_SL $type]} { incr slvt $count }
  if {[regexp {^(DFF|SDF|ASYNC)} $type]} { incr flops $count }
  if {[regexp {^ICG} $type]} { incr gates $count }
}
set cells [dict get $flat num_cells]
set channel [open $out/RUNS.txt a]
puts $channel [format "%s  %-9s %5d s  %d cells, %d flops, %d clock gates, %.1f um2 with macros, SLVT %.1f%%" \
  [clock format [clock seconds] -format {%Y-%m-%d %H:%M}] synth [expr {[clock seconds] - $started}] \
  $cells $flops $gates [dict get $flat area] [expr {100.0 * $slvt / $cells}]]
close $channel
