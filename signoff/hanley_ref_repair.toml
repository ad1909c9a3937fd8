# ============================================================================
# hanley_ref_repair.toml  Sign-off configuration of change 5
# ============================================================================

include = "signoff/hanley_ref_eco2.limits.toml"
design  = "build/repair/src/design.json"

# ctrl_clk is core_clk divided by two from the same source, edges aligned
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/repair/synth/hanley_ref.v"
def   = "build/repair/final/hanley_ref.def"
gds   = "build/repair/final/hanley_ref.gds"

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

# Release 1.3's final layout, whose ports, pins, outline and supply mesh
# releases 1.4 and 1.5 keep

[frozen]
start  = "build/lp/final/hanley_ref.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "change 5 implements the repaired logic afresh at release 1.3's floorplan"

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------

# Hold at FF stays at or above release 1.2's 6.7 ps
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.0067
