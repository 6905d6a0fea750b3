{
  "top": "mxu_band",
  "files": [
    "build/eco/src/rtl/mxu_pkg.sv",
    "build/eco/src/rtl/mxu_bitbrick.sv",
    "build/eco/src/rtl/mxu_fusion_tree.sv",
    "build/eco/src/rtl/mxu_pe.sv",
    "build/eco/src/rtl/mxu_bank_roles.sv",
    "build/eco/src/rtl/mxu_psum_bank.sv",
    "build/eco/src/rtl/mxu_band_ctrl.sv",
    "build/eco/src/rtl/mxu_band.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "tb_lahn_mxu",
    "files": [
      "build/eco/src/rtl/lahn_mxu.sv",
      "build/eco/src/rtl/mxu_apb_regs.sv",
      "build/eco/src/rtl/mxu_band.sv",
      "build/eco/src/rtl/mxu_band_ctrl.sv",
      "build/eco/src/rtl/mxu_bank_roles.sv",
      "build/eco/src/rtl/mxu_bitbrick.sv",
      "build/eco/src/rtl/mxu_clock_gate.sv",
      "build/eco/src/rtl/mxu_delay_line.sv",
      "build/eco/src/rtl/mxu_drain.sv",
      "build/eco/src/rtl/mxu_egress.sv",
      "build/eco/src/rtl/mxu_fusion_tree.sv",
      "build/eco/src/rtl/mxu_ingress.sv",
      "build/eco/src/rtl/mxu_input_buffer.sv",
      "build/eco/src/rtl/mxu_pe.sv",
      "build/eco/src/rtl/mxu_psum_bank.sv",
      "build/eco/src/rtl/mxu_reset_sync.sv",
      "build/eco/src/rtl/mxu_sram_256x128.sv",
      "build/eco/src/rtl/mxu_sync.sv",
      "build/eco/src/rtl/mxu_tile_planner.sv",
      "build/eco/src/rtl/mxu_unpacker.sv",
      "build/eco/src/rtl/mxu_weight_buffer.sv",
      "build/eco/src/rtl/mxu_weight_loader.sv",
      "build/eco/src/sim/fakeram_256x128.sv",
      "build/eco/src/model/mxu_model_pkg.sv",
      "build/eco/src/tb/mxu_tb_pkg.sv",
      "build/eco/src/tb/tb_lahn_mxu.sv"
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
      "+test=random +seed=1",
      "+test=random +seeds=53125392,1890429096,131,21,25,34,38,55,33,62,85,92",
      "+test=weight_hold"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_band_0"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/mxu_model_pkg.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/band_func.sdc"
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
