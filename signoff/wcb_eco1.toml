# ==============================================================================
# wcb_eco1.toml  Sign-off of the early-close revision (eco1)
# ==============================================================================

include = ["signoff/wcb.limits.toml", "signoff/wcb_common.toml"]
design  = "$flow/design.json"

[vars]
flow  = "build/eco/eco1-flow"
tree  = "build/eco/eco1"
start = "build/flow"

[files]
synth = "$flow/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

# Counterexamples of the protocol models, on the patched bench
[[extra_bench]]
top       = "wcb_tb"
files     = ["$tree/model/wcb_model_pkg.sv", "$tree/tb/wcb_tl_source.sv", "$tree/tb/wcb_axi_slave.sv",
             "$tree/tb/wcb_csr_host.sv", "$tree/tb/wcb_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=models +seed=11"]

# ------------------------------------------------------------------------------
# Change against the base
# ------------------------------------------------------------------------------

# The change is made on the routed base and may not reach the outline, the
# pins, the clock tree or the supply mesh on M8 and M9.
[frozen]
start  = "$start/final.odb"
keep   = ["outline", "pins", "pin_order", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max    = 150

# 2% of the 66,264 placed cells (fill left out) of the base of run Q4, whose
# flow up to the route is that of this commit; the ECO stage of the base and
# eco1 only add cells, so the bound is never looser than 2% of the start.
[[goal]]
figure = "cells_moved"
max    = 1325
