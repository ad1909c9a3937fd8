# ============================================================================
# eco2.tcl    Run checks of the change 3 ECO
# ============================================================================

# With two corners loaded, the end checks warn that they time the first
# scene (slow) alone. The router warns that it holds no metal density rule
# (DRT-9890), which is left to the layout checks of sign-off.
check_run -allow {STA-1556 DRT-9890} {placement power_grid routed route_violations clocked timed}
