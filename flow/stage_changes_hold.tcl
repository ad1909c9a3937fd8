# ============================================================================
# stage_changes_hold.tcl    Class of each hold delay cell, one a line
# ============================================================================

source flow/hold_classes.tcl

set listing [open $::env(HOLD_CELL_LIST) w]
foreach class $classes {
    foreach inst $cells($class) {
        puts $listing "[string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] $class"
    }
}
close $listing
