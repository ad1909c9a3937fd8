# ============================================================================
# cts.tcl    Run checks of the clock tree stage
# ============================================================================

# With two corners loaded, the end checks warn that they time the first
# scene (slow) alone. The stage's own reports time both.
check_run -allow STA-1556 {placement power_grid clocked timed}
