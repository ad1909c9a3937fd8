# ============================================================================
# route.tcl    Run checks of the routing stage
# ============================================================================

# With two corners loaded, the end checks warn that they time the first
# scene (slow) alone; the stage's own reports time both. The router warns
# that it holds no metal density rule (DRT-9890), which is left to the
# layout checks of sign-off. ASAP7's technology LEF has no antenna rule, so
# check_antennas stops with ANT-9700 and antennas stay unchecked.
check_run -allow {STA-1556 DRT-9890 ANT-9700} {placement power_grid routed route_violations clocked timed}
