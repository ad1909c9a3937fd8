# ============================================================================
# final.tcl    Run checks of the final stage
# ============================================================================

# With two corners loaded, the end checks warn that they time the first
# scene (slow) alone; the stage's own reports time both. The route check
# warns that the router holds no metal density rule (DRT-9890), which is
# left to the layout checks of sign-off.
check_run -allow {STA-1556 DRT-9890} {placement power_grid routed route_violations clocked timed setup hold limits}
