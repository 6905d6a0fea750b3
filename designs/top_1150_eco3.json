{
  "top": "lahn_mxu",
  "files": [
    "build/eco3/src/rtl/mxu_pkg.sv",
    "build/eco3/src/rtl/lahn_mxu.sv",
    "build/eco3/src/rtl/mxu_apb_regs.sv",
    "build/eco3/src/rtl/mxu_band.sv",
    "build/eco3/src/rtl/mxu_band_ctrl.sv",
    "build/eco3/src/rtl/mxu_bank_roles.sv",
    "build/eco3/src/rtl/mxu_bitbrick.sv",
    "build/eco3/src/rtl/mxu_clock_gate.sv",
    "build/eco3/src/rtl/mxu_delay_line.sv",
    "build/eco3/src/rtl/mxu_drain.sv",
    "build/eco3/src/rtl/mxu_egress.sv",
    "build/eco3/src/rtl/mxu_fusion_tree.sv",
    "build/eco3/src/rtl/mxu_ingress.sv",
    "build/eco3/src/rtl/mxu_input_buffer.sv",
    "build/eco3/src/rtl/mxu_pe.sv",
    "build/eco3/src/rtl/mxu_psum_bank.sv",
    "build/eco3/src/rtl/mxu_reset_sync.sv",
    "build/eco3/src/rtl/mxu_sram_256x128.sv",
    "build/eco3/src/rtl/mxu_sync.sv",
    "build/eco3/src/rtl/mxu_tile_planner.sv",
    "build/eco3/src/rtl/mxu_unpacker.sv",
    "build/eco3/src/rtl/mxu_weight_buffer.sv",
    "build/eco3/src/rtl/mxu_weight_loader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_lahn_mxu",
    "files": [
      "build/eco3/src/model/mxu_model_pkg.sv",
      "build/eco3/src/tb/mxu_tb_pkg.sv",
      "build/eco3/src/tb/tb_lahn_mxu.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=backpressure",
      "+test=stream_order",
      "+test=order_break",
      "+test=refused",
      "+test=short_tiles",
      "+test=split_k",
      "+test=random +seeds=1,53125392,1890429096,131,21,25,34,38,55,33,62,85,92",
      "+test=test_mode",
      "+test=weight_hold"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco3/src/model/mxu_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "mxu_band"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_int2_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
