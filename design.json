{
  "top": "wcb",
  "files": [
    "rtl/wcb_icg.sv",
    "rtl/wcb_sync.sv",
    "rtl/wcb_rst_sync.sv",
    "rtl/wcb_ram_tag.sv",
    "rtl/wcb_ram_line.sv",
    "rtl/wcb_hazard.sv",
    "rtl/wcb_ingress.sv",
    "rtl/wcb_lookup.sv",
    "rtl/wcb_slot_ctl.sv",
    "rtl/wcb_drain.sv",
    "rtl/wcb_csr.sv",
    "rtl/wcb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wcb_tb",
    "files": [
      "model/wcb_model_pkg.sv",
      "tb/wcb_tl_source.sv",
      "tb/wcb_axi_slave.sv",
      "tb/wcb_csr_host.sv",
      "tb/wcb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency +seed=2",
      "+test=combine +seed=3",
      "+test=fence +seed=4",
      "+test=conflict +seed=5",
      "+test=registers +seed=6",
      "+test=resets +seed=7 +cfg_period_ns=9.93",
      "+test=random +seed=8",
      "+test=soak +seed=9 +cfg_period_ns=10.06",
      "+test=resets +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wcb_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wcb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_lines_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
