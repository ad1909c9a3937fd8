# ---------------------------------------------------------------------------
# hanley_ref_compact.limits.toml  Sign-off limits of the specification, change 4
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[timing]
max_delay_ns = 0.941

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["ctrl_clk"]
modes          = ["func"]
period_ns      = 1.882
uncertainty_ns = [0.008, 0.028]

# scan shift, both clocks
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# tap ingress
[[timing.port]]
name      = ["tap_*"]
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

# capture trigger
[[timing.port]]
name      = ["trig_*"]
modes     = ["func"]
input_ns  = [0.0, 0.520]

# reference stream
[[timing.port]]
name      = ["ref_*"]
modes     = ["func"]
output_ns = [0.0, 0.375]

# control port
[[timing.port]]
name      = ["axil_*"]
modes     = ["func"]
input_ns  = [0.0, 0.940]
output_ns = [0.0, 0.940]

# scan ports outside shift
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port in shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# ---------------------------------------------------------------------------
# Layout and power
# ---------------------------------------------------------------------------

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 3.0
fakeram_256x128  = 2.0

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# longest transform, scaled to the planned two butterflies
[[goal]]
figure = "transform_cycles_at_two_butterflies"
value  = "bench_max_transform_cycles * bench_butterflies / 2"
max    = 14000

# trigger to first reference sample, port to port
[[goal]]
figure = "bench_max_trigger_latency_cycles"
max    = 10

# the latency is fixed
[[goal]]
figure = "trigger_latency_spread_cycles"
value  = "bench_max_trigger_latency_cycles - bench_min_trigger_latency_cycles"
max    = 0

# derivative outline: a slot of at most 240.000 x 200.880 um
[[goal]]
figure = "die_area_um2"
max    = 48212
