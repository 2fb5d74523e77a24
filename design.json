{
  "top": "scanrx",
  "files": [
    "rtl/scanrx_pkg.sv",
    "rtl/scanrx_coef_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/adc_input.sv",
    "rtl/facet_timing.sv",
    "rtl/fir_channel.sv",
    "rtl/resampler.sv",
    "rtl/correction.sv",
    "rtl/bank_queue.sv",
    "rtl/line_slot.sv",
    "rtl/line_buffer.sv",
    "rtl/halo_width.sv",
    "rtl/ratio_divider.sv",
    "rtl/feature_out.sv",
    "rtl/apb_slave.sv",
    "rtl/apb_bridge.sv",
    "rtl/scanrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scanrx_tb",
    "files": [
      "tb/scanrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lines",
      "+test=pixels",
      "+test=values",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both +seed=1",
      "+test=period_race",
      "+test=table_reset",
      "+test=table_skew",
      "+test=power_up +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/scanrx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/scanrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_valid_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
