# ============================================================================
# settings_compact.tcl    Compact derivative in a 240 by 200.88 um slot
# ============================================================================

# The derivative is a new implementation of release 1.4's logic with
# release 1.3's flow, so change 2's settings come first and these follow.
# Section 16 of the specification derives the figures below.
source flow/settings_lp.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The slot is at most 240.000 by 200.880 um. The core is 4,364 sites of
# 0.054 um wide, the widest that fits with the 2.16 um margin, and keeps
# the block's height.
set core_width        235.656
set core_height       196.560
set die_width         239.976
set die_height        200.880
# Bounds of the derivative's own floorplan check, in place of the block's
# 1.5:1 aspect and 52 to 65% utilization (specification, section 16.1):
# the die within the slot, the aspect of this core, and the utilization of
# cells and macros in the core from the placed netlist (about 66%) to the
# routed one (about 71%) with room for repair.
set slot_width        240.000
set slot_height       200.880
set aspect            1.199
set target_util       0.62
set max_place_util    0.76

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# WB and R0 stand back to back, which frees the 8.28 um blocked gap. The
# west and east logic columns lose most of the width, since they were
# filled to about 25% of their rows in release 1.4 against 47% between R0
# and R1. With 22 um on each side, two gcell edges stayed over capacity
# south of the centre column; 4 um moved from the west, the least used
# column, to the east, where R2's pin edge ran at 84 to 93% of its
# vertical tracks, left none (runs 119 and 120, run record 21).
set wb_column_x       18.0
set r0_column_x       34.72
set r2_column_east    26.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Release 1.3's pins (release 1.2's table). West pins keep their places,
# east pins their heights at the new east edge, and the south pins move
# along the narrower edge in their order by south_pin_shift um, which
# brings core_clk to the middle of the south edge on an M5 track.
set pin_places          flow/pin_places_r12.txt
set pin_places_die      299.376
set south_pin_shift     -29.760

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Release 1.3's clusters, kinds and counts. The ctrl cluster stands at the
# read multiplexer of axil_rdata (the gates up to four ahead of the
# axil_rdata registers' D pins), where a register change of the control
# port would be made, since release 1.4's change took 13 of its cells there.
#   name  registers               left out                                              dx     dy
set spare_clusters {
    ctrl  {u_ctrl.axil_rdata*}    {}                                                   0.0    0.0
    play  {u_play.*}              {}                                                   0.0    0.0
    ring  {u_ring.*}              {u_ring.map* u_ring.held* u_ring.*wr_data_q*}        0.0    0.0
    tap   {u_tap.* u_weight.*}    {}                                                   0.0    0.0
    fill  {u_fill.*}              {u_fill.entry_data* u_fill.wr_data*}                 0.0    0.0
}
set spare_cone_depth {ctrl 4}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Each macro's branch aims at the arrivals of the registers that launch
# into it, at SS and FF, in place of the mean of all registers, which left
# 394 delay cells on R1A's and R1B's write data in release 1.3.
set macro_target_from_launch 1

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

# Cells at the west mouth of the ring channel stay below 30% of its rows:
# without the limit one to four gcell edges went over capacity 5 to 11 um
# west of R1's halo, just south of the channel (run 123, run record 21).
set channel_mouth_density 30

# Power recovery left 5.0 ps of setup on the route stage's extraction, and
# the ECO stage's own delay cells and routes then took 5.9 ps more, to
# -0.9 ps (run 127), so recovery stops at 10 ps.
set recover_setup_margin 10

# A delay cell of the ECO stage on u_play.next_symbol[1] broke its setup,
# which had 21 ps, where its hold at FF already had 7.0 ps (runs 124 and 125),
# so endpoints with under 30 ps of setup keep 7 ps of hold without one.
set eco_hold_setup_guard  30
set eco_hold_tight_margin 7
