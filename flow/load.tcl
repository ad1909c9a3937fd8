# ============================================================================
# load.tcl    Technology, libraries and a saved stage
# ============================================================================

source flow/settings.tcl

set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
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
