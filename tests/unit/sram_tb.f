tb/aou_tb_faults.sv
models/fakeregfile_128x64.v
models/fakeregfile_64x64.v
models/fakeram_256x64.v
rtl/aou_sram_2p_128x64.sv
rtl/aou_sram_2p_64x64.sv
rtl/aou_sram_1p_256x64.sv
tests/unit/sram_tb.sv
