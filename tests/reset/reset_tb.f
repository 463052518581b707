models/fakeram_256x64.v
models/fakeregfile_128x64.v
models/fakeregfile_64x64.v
tb/aou_tb_faults.sv
tests/reset/reset_tb.sv
