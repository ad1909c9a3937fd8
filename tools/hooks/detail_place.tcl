# ============================================================================
# detail_place.tcl    Run checks of the detailed placement stage
# ============================================================================

check_run {placement power_grid clocked timed}
