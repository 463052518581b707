rtl/aou_pkg.sv
rtl/aou_alu_int.sv
rtl/aou_fp32_add.sv
tests/unit/alu_tb.sv
