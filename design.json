{
  "top": "mac_column",
  "files": [
    "rtl/mac_pkg.sv",
    "rtl/mac_compressor_3to2.sv",
    "rtl/mac_compressor_4to2.sv",
    "rtl/mac_submultiplier.sv",
    "rtl/mac_multiplier.sv",
    "rtl/mac_prefix_adder.sv",
    "rtl/mac_stage_delay.sv",
    "rtl/mac_operand_stage.sv",
    "rtl/mac_float_lzc.sv",
    "rtl/mac_float_align.sv",
    "rtl/mac_float.sv",
    "rtl/mac_accumulator.sv",
    "rtl/mac_result_stage.sv",
    "rtl/mac_block.sv",
    "rtl/mac_tile.sv",
    "rtl/mac_clock_gate.sv",
    "rtl/mac_clock_mux.sv",
    "rtl/mac_clock_control.sv",
    "rtl/mac_config.sv",
    "rtl/mac_operand_staging.sv",
    "rtl/mac_result_staging.sv",
    "rtl/mac_column.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mac_column_tb",
    "files": [
      "tb/mac_model_pkg.sv",
      "tb/mac_column_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fp_cases.hex"
    ],
    "plusargs": [
      "+test=virus",
      "+test=fp32",
      "+test=m27",
      "+test=m18_m9",
      "+test=fp16_bf16",
      "+test=modes",
      "+test=resets",
      "+test=gates",
      "+test=chain_wake",
      "+test=ahb",
      "+test=latency",
      "+test=capture"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mac_model_pkg.sv",
  "macros": [
    "mac_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mac_column/config.mk",
    "sdc": [
      "constraints/mac_column_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_products_9x9_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
