tb/models/ICGx4_ASAP7_75t_SL.sv
tb/models/fakeram7_256x256.sv
tb/models/fakeram_256x128.sv
tb/bench_pkg.sv
tb/reset_driver.sv
tb/tap_source.sv
tb/trigger_source.sv
tb/control_master.sv
tb/reference_monitor.sv
tb/hanley_ref_tb.sv
tb/ring_entry_check.sv
