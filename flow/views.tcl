# ============================================================================
# views.tcl    Hand-off views of the routed block, one corner or mode
# ============================================================================

# Each corner is written in a run of its own. With both loaded, the
# fast model would take the slow corner's clock-to-output and hide hold
# misses at the top level.
set lib_corners $::env(VIEW_CORNER)
source flow/load.tcl

read_db $build_dir/final/$design.odb
set ::clock_tree_built 1

set view_dir $build_dir/views

proc read_text {path} {
    set source [open $path]
    set text [read $source]
    close $source
    return $text
}

proc write_text {path text} {
    set target [open $path w]
    puts -nonewline $target $text
    close $target
}

if {[info exists ::env(VIEW_MODE)]} {

    # ------------------------------------------------------------------------
    # Constraints of one mode
    # ------------------------------------------------------------------------

    # The committed constraints are read as they stand and written out in
    # full, with the reference pins of the port delays resolved.
    set mode $::env(VIEW_MODE)
    read_sdc constraints/$design.$mode.sdc
    read_spef $build_dir/final/$design.spef

    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    write_sdc $view_dir/$design.$mode.sdc

} else {

    # ------------------------------------------------------------------------
    # Timing model
    # ------------------------------------------------------------------------

    # The timing model would count the input driving cell into every arc, so
    # the model is timed from a copy of the constraints without it.
    set corner_tag [dict get {slow ss fast ff} $lib_corners]
    set lines [split [read_text $func_sdc] \n]
    set kept {}
    foreach line $lines {
        if {![string match set_driving_cell* [string trim $line]]} {
            lappend kept $line
        }
    }
    if {[llength $kept] == [llength $lines]} {
        error "$func_sdc has no set_driving_cell line to leave out"
    }
    set model_sdc $view_dir/model_$corner_tag.sdc
    write_text $model_sdc [join $kept \n]

    read_sdc $model_sdc
    read_spef $build_dir/final/$design.spef

    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    set model $view_dir/${design}_$corner_tag.lib
    write_timing_model -library_name ${design}_$corner_tag -cell_name $design $model

    # The macros' one timing view is typical, so every path through them is
    # an estimate at this corner. The library comment says so.
    set estimate "Paths through the SRAM macros are estimates: the macros have a typical timing\
                  view only, used at this corner with a 10% derate."
    if {![regsub {\n  comment : "[^"\n]*";} [read_text $model] "\n  comment : \"$estimate\";" text]} {
        error "the timing model has no library comment to fill"
    }
    write_text $model $text

    # ------------------------------------------------------------------------
    # Abstract
    # ------------------------------------------------------------------------

    # The abstract blocks every layer that the block uses, M9 included,
    # which would cover the supply pins. M9 holds nothing but those pins,
    # so its obstruction is taken out and the top's straps can land on them.
    if {$lib_corners eq "slow"} {
        set abstract $view_dir/$design.lef
        write_abstract_lef -bloat_occupied_layers $abstract
        set kept {}
        set section ""
        set layer ""
        foreach line [split [read_text $abstract] \n] {
            set words [string trim $line " ;"]
            if {$words eq "OBS"} {
                set section obstruction
            }
            if {$section eq "obstruction"} {
                if {$words eq "END"} {
                    set section ""
                    set layer ""
                }
                regexp {^LAYER (\S+)$} $words -> layer
            }
            if {$layer ne "M9"} {
                lappend kept $line
            }
        }
        write_text $abstract [join $kept \n]
    }
}
