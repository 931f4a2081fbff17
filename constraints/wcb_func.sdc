# ============================================================================
# wcb_func.sdc  Functional mode constraints (ps, fF)
# ============================================================================

source /opt/signoff/sdc.tcl

# The flow sources this file again after the clock tree, with clock_tree_built set.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 1000  [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical Liberty view only, so they carry a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# ============================================================================
# Test controls
# ============================================================================

# Functional mode: scan shift is off, so clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Functional mode: resets come through the reset synchronizers, not the scan bypass.
set_case_analysis 0 [get_ports scan_mode]

# ============================================================================
# Port drivers and loads
# ============================================================================

set tl_inputs   [get_ports -filter "direction == input"  tl_*]
set tl_outputs  [get_ports -filter "direction == output" tl_*]
set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set csr_inputs  [get_ports -filter "direction == input"  csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 5  $tl_outputs
set_load 10 $axi_outputs
set_load 10 $csr_outputs
set_load 10 [get_ports scan_out*]

# ============================================================================
# core_clk: transaction layer (west)
# ============================================================================

set core_arrival [at_mean_arrival core_clk]

set_input_delay  {*}$core_arrival -max 350 $tl_inputs
set_input_delay  {*}$core_arrival -min 0   $tl_inputs
set_output_delay {*}$core_arrival -max 400 $tl_outputs
set_output_delay {*}$core_arrival -min 0   $tl_outputs

# ============================================================================
# core_clk: AXI write master (east)
# ============================================================================

set_input_delay  {*}$core_arrival -max 500 $axi_inputs
set_input_delay  {*}$core_arrival -min 0   $axi_inputs
set_output_delay {*}$core_arrival -max 500 $axi_outputs
set_output_delay {*}$core_arrival -min 0   $axi_outputs

# ============================================================================
# cfg_clk: register port (south)
# ============================================================================

set cfg_arrival [at_mean_arrival cfg_clk]

set_input_delay  {*}$cfg_arrival -max 4000 $csr_inputs
set_input_delay  {*}$cfg_arrival -min 0    $csr_inputs
set_output_delay {*}$cfg_arrival -max 4000 $csr_outputs
set_output_delay {*}$cfg_arrival -min 0    $csr_outputs

# ============================================================================
# Scan chain ports
# ============================================================================

# Chains 0 to 14 hold core_clk flops and chain 15 the cfg_clk flops.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set cfg_scan_inputs  [get_ports {scan_in[15]}]
set cfg_scan_outputs [get_ports {scan_out[15]}]

set_input_delay  {*}$core_arrival -max 500 $core_scan_inputs
set_input_delay  {*}$core_arrival -min 0   $core_scan_inputs
set_output_delay {*}$core_arrival -max 500 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0   $core_scan_outputs

set_input_delay  {*}$cfg_arrival  -max 500 $cfg_scan_inputs
set_input_delay  {*}$cfg_arrival  -min 0   $cfg_scan_inputs
set_output_delay {*}$cfg_arrival  -max 500 $cfg_scan_outputs
set_output_delay {*}$cfg_arrival  -min 0   $cfg_scan_outputs

# ============================================================================
# Asynchronous resets (south)
# ============================================================================

set reset_ports [get_ports {core_rst_n cfg_rst_n}]

# Unclocked arrival at the pin, from which the bound below counts
set_input_delay 0 $reset_ports

# Reset ports assert asynchronously and feed only the clear pins of the reset
# synchronizers, so they are bounded at 1 ns instead of timed to a clock.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports

# Release is retimed by the two synchronizer stages, so removal at the clear
# pins needs no hold check against the port.
set_false_path -hold -from $reset_ports

# ============================================================================
# Crossings between core_clk and cfg_clk
# ============================================================================

# The clocks are asynchronous. Every path from core_clk to cfg_clk ends on a
# wcb_sync first stage or on a held status bundle that such a synchronizer
# qualifies, so the skew between the two is bounded at 1 ns.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Configuration handshake and bundle, cfg_clk into core_clk, bounded as above.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Hold has no phase to refer to between asynchronous clocks. The synchronizers
# absorb an early change, and the held bundles are stable while sampled.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Same reason, cfg_clk into core_clk.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
