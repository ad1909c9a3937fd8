# ============================================================================
# settings_lp.tcl    Power and area recovery implementation
# ============================================================================

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The flow's extracted setup slack lay 2.0 to 14.1 ps under the sign-off's
# over release 1.2's 100 worst paths, so repairs aim at 0. Hold at FF must
# stay at 6.7 ps or more. The ECO stage times the fast corner on OpenROAD's
# extraction (make's ECO_EXTRACT), as the sign-off does, since the route
# stage's own extraction read hold at FF up to 9.2 ps better than the
# sign-off (run 98). On it the ECO's own changes then cost up to 0.7 ps
# (runs 99 and 100), so the ECO repairs hold to 9 ps (run 103: 9.0 ps).
# A tree and route stage margin of 6 ps in place of 10 put one or two gcell
# edges over capacity (runs 101 and 102).
set place_setup_margin 0
set tree_setup_margin  0
set route_setup_margin 0
set eco_hold_margin    9
# Paths from input ports read hold at FF up to 4.7 ps better in the ECO
# stage than at sign-off (run 111: u_ctrl.read_address[2], 4.3 ps; run
# 113: scan_in[8] to u_fill.entry_data[6][255], 6.6 ps at sign-off), since
# their budgets count from a register chosen for both corners at once.
set eco_port_hold_extra 5
# Two delay cells at WB0's data pins, placed at the macro's origin, drove
# up to 84 um of wire and broke the slew limit by 10.5 ps (run 87).
set eco_hold_at_pin    1
set eco_repair_limits  1
# One scan-enable net kept its pins and lost its route stage parasitics
# through the ECO's incremental routing, and the stage's timing check then
# stopped on it (run 97), so the written layout is extracted again.
set eco_extract_at_end 1

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

# Pins stay where release 1.2 has them.
set pin_places flow/pin_places_r12.txt

# Global routing left 18 gcell edges one track over capacity south of R1B,
# where the east-west wires of the south half pass under the wall, and 4
# with the release's tree on this placement (runs 71 and 72). Cells there
# are kept below a share of the strip's rows while global placement runs.
# At 25%, with the strip reaching 10.8 um to the west and a band beside
# R1B's pin edge kept as thin, no edge was over capacity (run 103), but the
# cells pushed out took 9% more wire and 5.7% of the die above 100% of what
# detailed routing can fill, against release 1.2's 2.2%. Without the strip
# 17 edges were over (run 105). The strip alone, without the reach and the
# band, left none at 25% to 40%, with 3.4% to 2.2% of the die above 100%
# (runs 110 to 112), and at 35% 2.0%, with less wire than release 1.2
# (run 113), and 1.9% with each chain's last group kept (run 114).
set wall_strip_density 35
set wall_strip_reach   0
set wall_mouth_density 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Each leaf gate drives its registers itself, where the ICGx1 of synthesis
# took a BUFx16f behind it, and the gates are LVT. The buffers of both
# trees and of the macro branches stay SLVT. With ICGx4 the registers were
# reached so early that no branch came within 16 ps of R2A's target, even
# from the root gate (runs 84 and 85). ICGx3 leaves the registers 10 to
# 15 ps later for about 240 more tree buffers, and every macro within
# 7 ps of its target at the tree stage (run 86).
set leaf_gate_cell     ICGx3_ASAP7_75t_L
set clock_tree_options {}
# The branch to R1B came 10.8 ps later than foreseen from a tap near its
# target, which no size at its pin made up (run 70).
set macro_tap_early    10
# R2A, the macro farthest from the root gates, came 10.6 ps after the
# target of a 40 ps lead from its earliest tap with the ICGx3 tree (run
# 94). The macros are clocked 35 ps before the registers' mean, and the
# hold repair covers the 5 ps at their inputs.
set macro_clock_lead   35

# ----------------------------------------------------------------------------
# Scan and spare cells
# ----------------------------------------------------------------------------

# Groups are ordered by arrival in windows of eight leaf groups, where
# windows of four left 724 rising joins and 896 delay cells on shift paths
# (run 98); eight left 573 and 801 at the same margins, with no overflow
# (run 100). A window keeps its order where that lengthens the walk by more
# than its widest group's span.
set scan_order_by_arrival 1
set scan_order_window     8
set spares_before_route   1

# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------

# Recovery to 0 ps on the route stage's extraction left eight ends at up to
# -2.9 ps once the ECO stage's delay cells and branch sizes were routed and
# extracted again (run 70).
set recover_power            1
set recover_setup_margin     5
set flavour_swaps_keep_wires 1
