# ============================================================================
# wcb_scan.sdc  Scan shift mode constraints (ps, fF)
# ============================================================================

source /opt/signoff/sdc.tcl

# The flow sources this file again after the clock tree, with clock_tree_built set.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# Shift: every scan flop takes its scan input and every clock gate is forced on.
set_case_analysis 1 [get_ports scan_en]

# Test mode: the reset synchronizers are bypassed and the tester drives reset.
set_case_analysis 1 [get_ports scan_mode]

# ============================================================================
# Port drivers and loads
# ============================================================================

set csr_inputs    [get_ports -filter "direction == input"  csr_*]
set csr_outputs   [get_ports -filter "direction == output" csr_*]
set other_inputs  [get_ports -filter "direction == input"  {tl_* axi_*}]
set other_outputs [get_ports -filter "direction == output" {tl_* axi_*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 10 [all_outputs]

# ============================================================================
# core_clk: transaction layer and AXI, held by the tester
# ============================================================================

set core_arrival [at_mean_arrival core_clk]

set_input_delay  {*}$core_arrival -max 2000 $other_inputs
set_input_delay  {*}$core_arrival -min 0    $other_inputs
set_output_delay {*}$core_arrival -max 2000 $other_outputs
set_output_delay {*}$core_arrival -min 0    $other_outputs

# ============================================================================
# cfg_clk: register port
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

set_input_delay  {*}$core_arrival -max 2000 $core_scan_inputs
set_input_delay  {*}$core_arrival -min 0    $core_scan_inputs
set_output_delay {*}$core_arrival -max 2000 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0    $core_scan_outputs

set_input_delay  {*}$cfg_arrival  -max 2000 $cfg_scan_inputs
set_input_delay  {*}$cfg_arrival  -min 0    $cfg_scan_inputs
set_output_delay {*}$cfg_arrival  -max 2000 $cfg_scan_outputs
set_output_delay {*}$cfg_arrival  -min 0    $cfg_scan_outputs

# ============================================================================
# Resets, driven by the tester
# ============================================================================

# With the synchronizers bypassed, each reset port is an ordinary input of its
# own domain, changed by the tester between shift edges.
set_input_delay  {*}$core_arrival -max 2000 [get_ports core_rst_n]
set_input_delay  {*}$core_arrival -min 0    [get_ports core_rst_n]
set_input_delay  {*}$cfg_arrival  -max 2000 [get_ports cfg_rst_n]
set_input_delay  {*}$cfg_arrival  -min 0    [get_ports cfg_rst_n]

# With scan_mode at 1 the synchronizer stages reach no load, since rst_n_out
# takes rst_n_in (proved by the reset_bypass check). Their removal check against
# the tester's reset is dropped, and the ports keep their hold checks to the flops.
set_false_path -hold -to [get_pins {u_core_rst.rst_stage*_q*/RESETN u_cfg_rst.rst_stage*_q*/RESETN}]

# ============================================================================
# Crossings between core_clk and cfg_clk
# ============================================================================

# No chain mixes the clocks, but the functional crossings stay in the netlist.
# They end on wcb_sync first stages or on held bundles that such a synchronizer
# qualifies, so they are bounded at 1 ns as in functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Configuration handshake and bundle, cfg_clk into core_clk, bounded as above.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Hold has no phase to refer to between asynchronous clocks. The synchronizers
# absorb an early change, and the held bundles are stable while sampled.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Same reason, cfg_clk into core_clk.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
