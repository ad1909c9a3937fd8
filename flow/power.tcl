# ============================================================================
# power.tcl    Power of one testbench window on the placed design
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# The typical corner, where the sign-off power figure is taken, so that the
# shares and that figure rest on the same libraries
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

# Functional constraints unless a mode's own are given
set power_sdc $func_sdc
if {[info exists ::env(POWER_SDC)]} {
    set power_sdc $::env(POWER_SDC)
}
read_sdc $power_sdc
source $platform_dir/setRC.tcl

# Parasitics from placement until a routed design brings its own
if {[info exists ::env(POWER_SPEF)]} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}
if {$::env(POWER_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation > $::env(POWER_REPORT)
report_power -digits 6 >> $::env(POWER_REPORT)
