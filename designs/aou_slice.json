{
  "top": "aou_slice",
  "files": [
    "rtl/aou_pkg.sv",
    "rtl/aou_slice_pkg.sv",
    "rtl/aou_clock_gate.sv",
    "rtl/aou_sram_2p_128x64.sv",
    "rtl/aou_sram_2p_64x64.sv",
    "rtl/aou_sram_1p_256x64.sv",
    "rtl/aou_march_engine.sv",
    "rtl/aou_slice_bist.sv",
    "rtl/aou_alu_int.sv",
    "rtl/aou_fp32_add.sv",
    "rtl/aou_bias_table.sv",
    "rtl/aou_slice_ingress.sv",
    "rtl/aou_hazard_table.sv",
    "rtl/aou_stream_queues.sv",
    "rtl/aou_slice_issue.sv",
    "rtl/aou_target_store.sv",
    "rtl/aou_slice_egress.sv",
    "rtl/aou_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "aou_tb",
    "files": [
      "rtl/aou_sync.sv",
      "rtl/aou_reset_sync.sv",
      "rtl/aou_select_reg.sv",
      "rtl/aou_top_arbiter.sv",
      "rtl/aou_fabric_port.sv",
      "rtl/aou_crossbar.sv",
      "rtl/aou_rsp_steering.sv",
      "rtl/aou_llc_port.sv",
      "rtl/aou_cxl_tracking.sv",
      "rtl/aou_host_forward.sv",
      "rtl/aou_ahb_regs.sv",
      "rtl/aou_reg_crossing.sv",
      "rtl/aou_top_control.sv",
      "rtl/aou_mbist_seq.sv",
      "rtl/aou_top_bist.sv",
      "rtl/aou.sv",
      "tb/aou_tb_faults.sv",
      "tb/aou_ref_pkg.sv",
      "tb/aou_tb_sync_pkg.sv",
      "tb/aou_tb_pkg.sv",
      "tb/aou_tb_cache.sv",
      "tb/aou_tb_host.sv",
      "tb/aou_tb_ahb.sv",
      "tb/aou_tb_reset_monitor.sv",
      "tb/aou_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice_nw",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbist",
      "+test=hazard",
      "+test=backpressure",
      "+test=bias",
      "+test=fadd",
      "+test=reset",
      "+test=crossing",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/aou.rst",
  "model": "tb/aou_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/aou_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_atomics_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
