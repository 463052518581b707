tb/aou_tb_faults.sv
tb/aou_ref_pkg.sv
tb/aou_tb_sync_pkg.sv
tb/aou_tb_pkg.sv
tb/aou_tb_cache.sv
tb/aou_tb_host.sv
tb/aou_tb_ahb.sv
tb/aou_tb_reset_monitor.sv
tb/aou_tb.sv
