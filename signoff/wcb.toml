# ==============================================================================
# wcb.toml  Skylark-WCB sign-off configuration
# ==============================================================================

include = ["signoff/wcb.limits.toml", "signoff/wcb_common.toml"]
design  = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

# Counterexamples of the protocol models, as a run of their own
[[extra_bench]]
top       = "wcb_tb"
files     = ["model/wcb_model_pkg.sv", "tb/wcb_tl_source.sv", "tb/wcb_axi_slave.sv", "tb/wcb_csr_host.sv", "tb/wcb_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=models +seed=11"]
