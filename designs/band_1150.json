{
  "top": "mxu_band",
  "files": [
    "rtl/mxu_pkg.sv",
    "rtl/mxu_bitbrick.sv",
    "rtl/mxu_fusion_tree.sv",
    "rtl/mxu_pe.sv",
    "rtl/mxu_bank_roles.sv",
    "rtl/mxu_psum_bank.sv",
    "rtl/mxu_band_ctrl.sv",
    "rtl/mxu_band.sv"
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
      "rtl/lahn_mxu.sv",
      "rtl/mxu_apb_regs.sv",
      "rtl/mxu_band.sv",
      "rtl/mxu_band_ctrl.sv",
      "rtl/mxu_bank_roles.sv",
      "rtl/mxu_bitbrick.sv",
      "rtl/mxu_clock_gate.sv",
      "rtl/mxu_delay_line.sv",
      "rtl/mxu_drain.sv",
      "rtl/mxu_egress.sv",
      "rtl/mxu_fusion_tree.sv",
      "rtl/mxu_ingress.sv",
      "rtl/mxu_input_buffer.sv",
      "rtl/mxu_pe.sv",
      "rtl/mxu_psum_bank.sv",
      "rtl/mxu_reset_sync.sv",
      "rtl/mxu_sram_256x128.sv",
      "rtl/mxu_sync.sv",
      "rtl/mxu_tile_planner.sv",
      "rtl/mxu_unpacker.sv",
      "rtl/mxu_weight_buffer.sv",
      "rtl/mxu_weight_loader.sv",
      "sim/fakeram_256x128.sv",
      "model/mxu_model_pkg.sv",
      "tb/mxu_tb_pkg.sv",
      "tb/tb_lahn_mxu.sv"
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
      "+test=random +seeds=53125392,1890429096,131,21,25,34,38,55,33,62,85,92"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_band_0"
  },
  "spec": "doc/spec.rst",
  "model": "model/mxu_model_pkg.sv",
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
