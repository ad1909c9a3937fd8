# ============================================================================
# views.tcl    Hand-off views of the routed block at one corner
# ============================================================================

# Each corner is written in a run of its own. With both loaded, the
# fast model would take the slow corner's clock-to-output and hide hold
# misses at the top level.
set lib_corners $::env(VIEW_CORNER)
source flow/load.tcl

read_db $build_dir/final/$design.odb

set view_dir $build_dir/views
set corner_tag [dict get {slow ss fast ff} $lib_corners]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The timing model would count the input driving cell into every arc, so
# the views are timed from a copy of the constraints without it.
set source [open $func_sdc]
set lines [split [read $source] \n]
close $source
set kept {}
foreach line $lines {
    if {![string match set_driving_cell* [string trim $line]]} {
        lappend kept $line
    }
}
if {[llength $kept] == [llength $lines]} {
    error "$func_sdc has no set_driving_cell line to leave out"
}
set view_sdc $view_dir/$design.$lib_corners.sdc
set target [open $view_sdc w]
puts -nonewline $target [join $kept \n]
close $target

set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $build_dir/final/$design.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner_tag -cell_name $design $view_dir/${design}_$corner_tag.lib

if {$lib_corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_sdc $view_dir/$design.sdc
}
