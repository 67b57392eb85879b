{
  "top": "dmr",
  "files": [
    "rtl/dmr_clock_gate.sv",
    "rtl/dmr_sram_256x128.sv",
    "rtl/dmr_sram_256x64.sv",
    "rtl/dmr_chain.sv",
    "rtl/dmr_command.sv",
    "rtl/dmr_fill.sv",
    "rtl/dmr_divider.sv",
    "rtl/dmr_colloc.sv",
    "rtl/dmr_window.sv",
    "rtl/dmr_interp_lane.sv",
    "rtl/dmr_interp.sv",
    "rtl/dmr_satd.sv",
    "rtl/dmr_select.sv",
    "rtl/dmr_result.sv",
    "rtl/dmr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "dmr_tb",
    "files": [
      "build/testbench/tb/dmr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=codecs,rate_patch_bottom,rate_quarter_ties,avs2_direct",
      "+test=early",
      "+test=config,rate_swap,rate_overlap,rate_shadow",
      "+test=stall",
      "+test=reset,rate_reset",
      "+test=framing,rate_framing",
      "+test=hold",
      "+test=window",
      "+test=refill",
      "+test=maxcost,rate_maxcost,rate_ties,rate_lambdas",
      "+test=passthrough"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dmr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dmr_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 400
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
