# ============================================================================
# hanley_ref_compact.toml  Sign-off configuration of change 4
# ============================================================================

include = "signoff/hanley_ref_compact.limits.toml"
design  = "build/eco2/src/design.json"

# ctrl_clk is core_clk divided by two from the same source, edges aligned
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/compact/synth/hanley_ref.v"
def   = "build/compact/final/hanley_ref.def"
gds   = "build/compact/final/hanley_ref.gds"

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

# Release 1.3's final layout, whose pins release 1.4 keeps. The derivative
# keeps its ports and each pin's edge and order along it; the pins move
# with the narrower die, which its own floorplan check holds.

[frozen]
start  = "build/lp/final/hanley_ref.def"
keep   = ["ports", "pin_order"]
reason = "change 4 implements release 1.4's logic afresh in a narrower slot"

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------

# Hold at FF stays at or above release 1.2's 6.7 ps, and the power of the
# cells at full load (power less macro power) within 102% of release 1.4's.
# The own power check gave release 1.4 14.968 mW and this sign-off 14.845
# mW (65.801 mW less release 1.3's 50.956 mW of macros), so the bound is
# 102% of the sign-off's own figure.
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.0067

[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 15.142
