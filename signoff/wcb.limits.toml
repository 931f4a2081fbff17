# ==============================================================================
# wcb.limits.toml  Skylark-WCB sign-off limits from the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "core_clk"
modes          = ["scan"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func", "scan"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "tl_*"
modes     = ["func"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.40]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "csr_*"
modes     = ["func", "scan"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["scan"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ------------------------------------------------------------------------------
# Power and IR drop
# ------------------------------------------------------------------------------

[power.macro_mw]
fakeregfile_64x64 = 3.0
fakeregfile_32x46 = 3.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_ingress_beats_per_cycle"
min    = 0.99

[[goal]]
figure = "bench_drain_lines_per_cycle"
min    = 0.99

[[goal]]
figure = "bench_close_to_axi_cycles"
max    = 10

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# Die 1.4:1 taller than wide around the frozen core of 121.662 x 170.370 um:
# 125.982 x 176.310 um, 22,212 um2. The core was sized from the synthesized
# cells and macros at 46%; the scan flops that replace the plain ones before
# placement raise that netlist's starting utilization to 50.4%.
[[goal]]
figure = "die_area_um2"
min    = 22150
max    = 22260
