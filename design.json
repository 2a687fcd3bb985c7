{
  "top": "rovuma_bse",
  "files": [
    "rtl/bse_sync.v",
    "rtl/bse_reset_sync.v",
    "rtl/bse_clock_gate.v",
    "rtl/bse_sram.v",
    "rtl/bse_async_fifo.v",
    "rtl/bse_host_link.v",
    "rtl/bse_decoder.v",
    "rtl/bse_core_reset.v",
    "rtl/bse_sequencer.v",
    "rtl/bse_multiplier.v",
    "rtl/bse_lane.v",
    "rtl/bse_exchange.v",
    "rtl/bse_solver.v",
    "rtl/bse_dac_stream.v",
    "rtl/rovuma_bse.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "clk_fab",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rovuma_bse_tb",
    "files": [
      "tb/bse_ref.sv",
      "tb/rovuma_bse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=malformed",
      "+test=backpressure",
      "+test=strings4",
      "+test=fullscale",
      "+test=slowrates",
      "+test=strobe_commit",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=overrun"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bse_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}