# ============================================================================
# load.tcl    Technology, libraries and a saved stage
# ============================================================================

source flow/settings.tcl

set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Stages up to placement time the slow corner. A stage that sets
# lib_corners first, such as {slow fast}, reads each corner's Liberty.
if {![info exists lib_corners]} {
    set lib_corners slow
}
if {[llength $lib_corners] > 1} {
    define_corners {*}$lib_corners
    foreach corner $lib_corners {
        foreach lib [set ${corner}_libs] {
            read_liberty -corner $corner $lib
        }
    }

    # The macros' one view serves every corner. A library name may be read
    # only once, so each later corner reads a copy renamed after it.
    file mkdir $build_dir/liberty
    foreach lib $macro_libs {
        read_liberty -corner [lindex $lib_corners 0] $lib
        foreach corner [lrange $lib_corners 1 end] {
            set name [file rootname [file tail $lib]]
            set source [open $lib]
            set text [read $source]
            close $source
            if {![regsub "library *\\( *$name *\\)" $text "library (${name}_$corner)" text]} {
                error "$lib has no library named $name"
            }
            set copy $build_dir/liberty/${name}_$corner.lib
            set target [open $copy w]
            puts -nonewline $target $text
            close $target
            read_liberty -corner $corner $copy
        }
    }
} else {
    foreach lib [concat [set ${lib_corners}_libs] $macro_libs] {
        read_liberty $lib
    }
}

# Tie cells whose loads have all gone, such as those of the leaf gates'
# test enables and of scan_out, are removed.
proc remove_unloaded_ties {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $net
                }
            }
        }
    }
}

# Stage settings of the tools, if the make include names them
if {[info exists ::env(FLOW_HOOK)]} {
    source $::env(FLOW_HOOK)
}
