tb/aou_tb_faults.sv
models/fakeram_256x64.v
rtl/aou_sram_1p_256x64.sv
rtl/aou_bias_table.sv
tests/unit/bias_tb.sv
