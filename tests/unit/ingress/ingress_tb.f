rtl/hanley_ref_pkg.sv
rtl/complex_multiply.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/tap_ingress.sv
rtl/beam_weight.sv
rtl/fill_accumulate.sv
tb/models/ICGx4_ASAP7_75t_SL.sv
tb/models/fakeram_256x128.sv
tests/unit/ingress/ring_model.sv
tests/unit/ingress/ingress_tb.sv
