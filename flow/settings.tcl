# ============================================================================
# settings.tcl    Layout settings by stage of the flow
# ============================================================================

set design        hanley_ref
set platform_dir  $::env(PLATFORM_DIR)
set build_dir     $::env(BUILD_DIR)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs     [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                        $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs    [list $platform_dir/lef/fakeram7_256x256.lef \
                        $platform_dir/lef/fakeram_256x128.lef]

set lib_dir       $platform_dir/lib/NLDM
set slow_libs     {}
foreach vt {LVT SLVT} {
    lappend slow_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
                      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set fast_libs     {}
foreach vt {LVT SLVT} {
    lappend fast_libs $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
                      $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib \
                      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
}
# The fakeram macros have one view, which serves both corners.
set macro_libs    [list $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram_256x128.lib]

# DFFHQx4 has no scan twin, so repair must not bring it back.
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDFL* DHL* ICG*}

set func_sdc      constraints/hanley_ref.func.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site              asap7sc7p5t
set target_util       0.52
# Highest utilization that the placed design may reach
set max_place_util    0.65
set aspect            1.5
set core_margin       2.16

# Frozen outline, in um, derived from the frozen RTL's synthesized area in
# section 12.1 of the specification. It no longer follows synthesis, so a
# change of synthesis settings leaves the floorplan in place.
set core_width        295.056
set core_height       196.560
set die_width         299.376
set die_height        200.880
# Slot of the SoC that the die must fit, in um (empty: none). A block with
# a slot also keeps the west and east pins of its pin table.
set slot_width        ""
set slot_height       ""

# Macro columns: west edges of WB and R0 from the core's west edge, and the
# east edge of R2 from the core's east edge, in um
set wb_column_x       45.0
set r0_column_x       70.0
set r2_column_east    43.0
set macro_column_gap  0.432
# R1 and R2 stand back to back as one wall, over which M6 is the only
# horizontal signal layer. Their A and B macros stand ring_channel apart, so
# that wires can also cross the wall at mid-height.
set ring_channel      8.64

# Keep-out around every macro, and rows of less than tap_min_row, which
# would get no tap
set macro_halo        2.16
# R1's pin edge is where every wire across the wall climbs to M6, beside
# R1's own pin wires on M2 and M4. Placement keeps this much more free
# beside it (a soft blockage, which repair buffers may still enter).
set pin_side_keepout  2.16
set tap_min_row       14.0
set tap_cell          TAPCELL_ASAP7_75t_L
set tap_distance      25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_h       M4
set pin_layer_v       M5
# Table of pin shapes to keep (empty: pins are placed), the width of the
# die that it was taken from where that differs, and the move of the south
# pins along their edge in um
set pin_places        ""
set pin_places_die    ""
set south_pin_shift   0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.018
set m5_width          0.12
set m5_spacing        0.072
set m5_pitch          5.4
set m6_width          0.288
set m6_spacing        0.096
# M6 is the only horizontal signal layer over the R1 and R2 wall. Straps
# every 5.4 um took about 12% of its tracks there and left the wall's pin
# edge one track short (run 52); every 10.8 um they take half that.
set m6_pitch          10.8
set m7_width          0.544
set m7_pitch          21.6
set mesh_width        1.6
set mesh_spacing      1.0
set mesh_pitch        21.6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains       16
set scan_balance      10
set lockup_cell       DLLx1_ASAP7_75t_L
set scan_swap         {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Synchronizer flops stay off the chains
set scan_exclude      {u_core_reset_sync.* u_ctrl_reset_sync.*}
# Leaf groups ordered by clock arrival within windows of this many groups
# after the tree, or kept in stitched order
set scan_order_by_arrival 0
set scan_order_window     4
# Spare cells of change 1's kinds and clusters placed at the tree stage
set spares_before_route   0

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M7
# Global placement's target density. The free area between the macros is
# about 30% filled, and at 0.60 the placer packed the ring's multiplexers
# and the wall's pin edges so densely that global routing left an edge or
# two over capacity there (runs 52 and 61); at 0.50 it left none (run 63).
set place_density     0.50
# Further options of the timing-driven placement, and the highest density
# of cells south of the R1 and R2 wall, in percent (empty: none)
set place_options      {}
set wall_strip_density ""
set wall_strip_reach   0
set wall_mouth_density 0
# Highest density of cells at the west mouth of the channel between R1A and
# R1B, in percent (empty: none), with its reach west and span in um
set channel_mouth_density ""
set channel_mouth_reach   12.0
set channel_mouth_span    6.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Tree buffers are SLVT, like the clock gates of the RTL and of synthesis.
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                       BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer  M5
# Further options of the tree builder, and the master that the leaf gates
# of synthesis take before the tree is built (empty: as synthesized)
set clock_tree_options {}
set leaf_gate_master   ICGx1_ASAP7_75t_SL
set leaf_gate_cell     ""
set root_gates        {cg_tap_in cg_ingress cg_fft cg_play cg_ring}

# Macros are clocked macro_clock_lead ps before the registers' mean, by a
# buffered branch of their own from a tap of their tree. A branch of
# BUFx12f every 75 um, with a BUFx4 at its tap, took 0.43 ps a um and 41 ps
# more on the trial layout (run 31).
set macro_clock_lead       40
set macro_clock_buffer     BUFx12f_ASAP7_75t_SL
set macro_root_buffer      BUFx8_ASAP7_75t_SL
set macro_pad_buffer       BUFx4_ASAP7_75t_SL
set macro_branch_step      75
# Columns of the branches stand this far outside the halo, clear of the pin
# fields' own wires
set macro_branch_offset    6
set macro_branch_rate      0.43
set macro_branch_base      41
set macro_branch_tolerance 5
# The registers' mean arrival rose by 5 ps from the tree stage's estimate to
# extraction (runs 39 to 41), while the branches kept theirs, so the
# branches aim that much later.
set macro_route_shift      5
# With 1, each macro aims at the registers that launch into it, at SS and
# at FF, in place of the mean of all registers at SS. Release 1.3's write
# data registers of R1A and R1B were clocked 6 to 11 ps before the mean at
# FF and took 394 delay cells (runs 115 to 117).
set macro_target_from_launch 0
# Taps are chosen this much ahead of the target, which delay buffers then
# make up
set macro_tap_early        0
set macro_pad_delay        22
set macro_pin_buffers      {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
# Largest offset from the target after routing, checked by make check-clock
set macro_clock_limit      10

# Delay buffers at the root of the control tree are added until it ends
# less than ctrl_buffer_delay ps before the core tree. Each added 15 to
# 20 ps on the first trees.
set ctrl_delay_buffer BUFx4_ASAP7_75t_SL
set ctrl_buffer_delay 12

# Limits of the requirements, in ps, on the slow corner
set max_insertion     350
set max_skew          80

# ----------------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------------

set setup_margin      10
# Setup margin of the repair before the tree, on placement's estimates and
# ideal clocks, and of the repairs at the tree and route stages
set place_setup_margin 0
set tree_setup_margin  $setup_margin
set route_setup_margin $setup_margin
# Both stages repair hold on placement's wire estimates, which lie within 2%
# of extraction on the tree's nets, where global routes price them 13 to 22%
# higher. Extraction still takes a few ps from some data paths: at 5 ps
# after the route stage the routed block kept 1.8 ps (run 41).
set hold_margin       10
# The ECO stage repairs hold on the route stage's extraction, where the
# tree and route stages' 10 ps on placement's estimates left 2.6 ps at FF
# on five shift paths (run 47).
set eco_hold_margin   8
set eco_hold_rounds   3
# An endpoint whose setup slack at SS is below eco_hold_setup_guard ps
# gets no ECO delay cell while its hold slack stays at eco_hold_tight_margin
# or more (guard 0: every endpoint below the margin gets one)
set eco_hold_setup_guard 0
set eco_hold_tight_margin 7
# A delay cell before a macro pin stands at the pin, not at the macro's
# origin, and the ECO stage repairs slew and load after its delay cells
set eco_hold_at_pin   0
set eco_repair_limits 0
# The ECO stage's checks time on the route stage's extraction, and nets
# routed anew take the global route's estimate; with eco_extract_at_end the
# written layout is extracted again before they run
set eco_extract_at_end 0
# Extra hold margin at FF of paths from input ports at the ECO stage, ps
set eco_port_hold_extra 0
# Power recovery at the ECO stage, which keeps setup slack above its margin
# in the route stage's extraction
set recover_power            0
set recover_setup_margin     0
set recover_swap_guard       10
set recover_swap_batch       200
set flavour_swaps_keep_wires 0
# Share of each slew limit, in percent, kept for extraction after routing
set slew_margin       10
set hold_cells        {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

# The platform's share of each routing layer kept back in global routing
set layer_adjustment      0.25
set over_macro_adjustment 0.10
# Further options of the first global route
set global_route_options  {}

# Gaps take fill of their neighbours' threshold voltage, so both flavours
# of the kit's decap and filler cells are given.
set fill_cells        {}
foreach vt {L SL} {
    lappend fill_cells DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt \
                       DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt \
                       FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

set picture_width     700

# ----------------------------------------------------------------------------
# Implementation variant
# ----------------------------------------------------------------------------

# A build of another implementation of the same logic names its settings,
# which follow and override these.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source flow/settings_$::env(FLOW_VARIANT).tcl
}
