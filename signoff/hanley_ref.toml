# ============================================================================
# hanley_ref.toml    Sign-off configuration of the block
# ============================================================================

include = "signoff/hanley_ref.limits.toml"
design  = "design.json"

# ctrl_clk is core_clk divided by two from the same source, edges aligned
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/synth/hanley_ref.v"
def   = "build/final/hanley_ref.def"
gds   = "build/final/hanley_ref.gds"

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

[power]
workload = "test=full_load"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "lockup latch where a scan chain passes from ctrl_clk to core_clk"
