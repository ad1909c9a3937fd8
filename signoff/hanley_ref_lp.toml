# ============================================================================
# hanley_ref_lp.toml    Sign-off configuration of change 2
# ============================================================================

include = "signoff/hanley_ref_lp.limits.toml"
design  = "build/eco1/src/design.json"

# ctrl_clk is core_clk divided by two from the same source, edges aligned
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/lp/synth/hanley_ref.v"
def   = "build/lp/final/hanley_ref.def"
gds   = "build/lp/final/hanley_ref.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hanley_ref.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hanley_ref.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ctrl_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through their own reset synchronizers"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Each run of the copy names its case folder, so the bench calls it test=NAME,cases=cases
[power]
workload = "test=full_load,cases=cases"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "lockup latch where a scan chain passes from ctrl_clk to core_clk"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# Release 1.2's final layout, whose ports, pins and supply mesh the new
# implementation keeps

[frozen]
start  = "build/eco1/final/hanley_ref.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "change 2 implements release 1.2's logic afresh at its floorplan"

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------

# Release 1.2's sign-off read 11,825.3 um2 of cells and 16.64 mW of cells
# at full load (power less macro power). Hold at FF stays at or above
# release 1.2's 6.7 ps.
[[goal]]
figure = "cell_area_um2"
max    = 11825

[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 15.80

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.0067
