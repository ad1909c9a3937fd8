# ============================================================================
# clock_regions.tcl    Clock power below each root clock gate
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Typical corner, as for the power check
set typical_libs {}
foreach vt {LVT SLVT} {
    lappend typical_libs $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
                         $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
                         $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
                         $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib \
                         $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
foreach lib [concat $typical_libs $macro_libs] {
    read_liberty $lib
}

read_db $::env(POWER_DB)
read_sdc $func_sdc
source $platform_dir/setRC.tcl
read_spef $::env(POWER_SPEF)
set_propagated_clock [all_clocks]
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

# ----------------------------------------------------------------------------
# Clock cells and sinks below each root gate
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set corner [sta::cmd_corner]

foreach root {cg_tap_in cg_ingress cg_fft cg_play cg_ring} {
    set gate [$block findInst "$root.u_icg"]
    if {$gate eq "NULL"} {
        error "No root gate $root.u_icg"
    }
    set front [list [[$gate findITerm GCLK] getNet]]
    set tree_power 0.0
    set tree_cells 0
    set sinks 0
    set seen [dict create]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
                incr sinks
                continue
            }
            if {[dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            incr tree_cells
            set power [sta::instance_power [sta::find_instance [$inst getName]] $corner]
            set tree_power [expr {$tree_power + [lindex $power 3]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend front [$output getNet]
                }
            }
        }
    }
    puts [format "%-11s clock cells %5d  sinks %5d  clock-cell power %.3f mW" \
              $root $tree_cells $sinks [expr {$tree_power * 1e3}]]
}
