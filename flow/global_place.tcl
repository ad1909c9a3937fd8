# ============================================================================
# global_place.tcl    Scan stitch and timing-driven global placement
# ============================================================================

source flow/load.tcl

read_db $build_dir/floorplan/$design.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

# The chains are stitched by the places of a first, wire-length placement.
global_placement -density $place_density
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

set stage global_place
source flow/checks.tcl

write_db  $build_dir/global_place/$design.odb
write_def $build_dir/global_place/$design.def
