rtl/hanley_ref_pkg.sv
rtl/complex_multiply.sv
rtl/sram_256x256.sv
rtl/clock_gate.sv
rtl/symbol_ring.sv
rtl/playout.sv
tb/models/fakeram7_256x256.sv
tb/models/ICGx4_ASAP7_75t_SL.sv
tests/unit/ring/ring_play_tb.sv
