rtl/hanley_ref_pkg.sv
rtl/control_regs.sv
rtl/event_status.sv
tests/unit/ctrl/ctrl_tb.sv
