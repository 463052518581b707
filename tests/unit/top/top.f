tb/aou_tb_faults.sv
models/fakeregfile_128x64.v
models/fakeregfile_64x64.v
models/fakeram_256x64.v
tests/unit/top/cells.sv
rtl/aou_pkg.sv
rtl/aou_slice_pkg.sv
rtl/aou_sync.sv
rtl/aou_reset_sync.sv
rtl/aou_clock_gate.sv
rtl/aou_sram_2p_128x64.sv
rtl/aou_sram_2p_64x64.sv
rtl/aou_sram_1p_256x64.sv
rtl/aou_march_engine.sv
rtl/aou_slice_bist.sv
rtl/aou_bias_table.sv
rtl/aou_alu_int.sv
rtl/aou_fp32_add.sv
rtl/aou_slice_ingress.sv
rtl/aou_hazard_table.sv
rtl/aou_stream_queues.sv
rtl/aou_slice_issue.sv
rtl/aou_target_store.sv
rtl/aou_slice_egress.sv
rtl/aou_slice.sv
rtl/aou_top_bist.sv
rtl/aou_top_arbiter.sv
rtl/aou_fabric_port.sv
rtl/aou_crossbar.sv
rtl/aou_rsp_steering.sv
rtl/aou_llc_port.sv
rtl/aou_cxl_tracking.sv
rtl/aou_host_forward.sv
rtl/aou_ahb_regs.sv
rtl/aou_reg_crossing.sv
rtl/aou_top_control.sv
rtl/aou_mbist_seq.sv
rtl/aou_select_reg.sv
rtl/aou.sv
tests/unit/top/aou_top_tb.sv
