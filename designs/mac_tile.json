{
  "top": "mac_tile",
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
    "rtl/mac_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mac_tile_tb",
    "files": [
      "tb/mac_model_pkg.sv",
      "tb/mac_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fp_cases.hex"
    ],
    "plusargs": [
      "+test=virus",
      "+test=integer",
      "+test=float",
      "+test=modes",
      "+test=resets",
      "+test=reset_traffic",
      "+test=latency"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mac_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mac_tile/config.mk",
    "sdc": [
      "constraints/mac_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
