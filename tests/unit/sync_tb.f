rtl/aou_sync.sv
rtl/aou_reset_sync.sv
rtl/aou_clock_gate.sv
tests/unit/sync_tb.sv
