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

set strips {}

# South of the R1 and R2 wall, the east-west wires of the south half share
# one strip with the cells placed in it. A partial blockage keeps those
# cells below wall_strip_density percent of the strip's rows, and of
# wall_strip_reach um beside it to the west, the mouth that the strip's
# wires and R1's pin wires share.
if {$wall_strip_density ne ""} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set halo  [expr {round($macro_halo * $dbu)}]
    set west  [[$block findInst u_ring.R1B.u_macro] getBBox]
    set east  [[$block findInst u_ring.R2B.u_macro] getBBox]
    set reach [expr {round($wall_strip_reach * $dbu)}]
    set strips [list [odb::dbBlockage_create $block [expr {[$west xMin] - $halo - $reach}] [[$block getCoreArea] yMin] \
                          [expr {[$east xMax] + $halo}] [expr {[$west yMin] - $halo}]]]

    # Beside R1B's pin edge, up to reach um above the channel between R1A
    # and R1B, the wires that climb to M6 to cross the wall meet R1's pin
    # wires, so that band is kept as thin.
    if {$wall_mouth_density} {
        set upper [[$block findInst u_ring.R1A.u_macro] getBBox]
        lappend strips [odb::dbBlockage_create $block [expr {[$west xMin] - $halo - $reach}] [expr {[$west yMin] - $halo}] \
                            [expr {[$west xMin] - $halo}] [expr {[$upper yMin] + $reach}]]
    }
    foreach strip $strips {
        $strip setSoft
        $strip setMaxDensity $wall_strip_density
    }
}

# At the west mouth of the channel between R1A and R1B, the wires that take
# the channel meet R1's pin wires. A partial blockage keeps the cells there
# below channel_mouth_density percent, over channel_mouth_reach um west of
# R1's halo and channel_mouth_span um beyond the channel to north and south.
if {$channel_mouth_density ne ""} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set halo  [expr {round($macro_halo * $dbu)}]
    set lower [[$block findInst u_ring.R1B.u_macro] getBBox]
    set upper [[$block findInst u_ring.R1A.u_macro] getBBox]
    set span  [expr {round($channel_mouth_span * $dbu)}]
    set mouth [odb::dbBlockage_create $block [expr {[$lower xMin] - $halo - round($channel_mouth_reach * $dbu)}] \
                   [expr {[$lower yMax] - $span}] [expr {[$lower xMin] - $halo}] [expr {[$upper yMin] + $span}]]
    $mouth setSoft
    $mouth setMaxDensity $channel_mouth_density
    lappend strips $mouth
}

global_placement -timing_driven -density $place_density {*}$place_options

# The partial blockage served the placement alone. DEF has no soft blockage
# with a density, so it goes before the results are written.
if {$wall_strip_density ne "" || $channel_mouth_density ne ""} {
    foreach strip $strips {
        odb::dbBlockage_destroy $strip
    }
}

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
