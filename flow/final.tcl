# ============================================================================
# final.tcl    Final database, DEF, netlist and parasitics
# ============================================================================

set lib_corners {slow fast}
source flow/load.tcl

read_db $build_dir/eco/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl

set final_dir $build_dir/final

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the layout is written first.
write_db  $final_dir/$design.odb
write_def $final_dir/$design.def

# The netlist leaves out the cells without logic: taps, fill and decaps.
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $final_dir/$design.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef

foreach corner $lib_corners {
    report_checks -path_delay max -scene $corner -group_path_count 20 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $final_dir/setup_$corner.rpt
    report_checks -path_delay min -scene $corner -group_path_count 20 -sort_by_slack \
        -digits 1 > $final_dir/hold_$corner.rpt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_latency -digits 1 > $final_dir/clock.rpt
report_clock_skew -digits 1 >> $final_dir/clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final_dir/limits.rpt
report_design_area

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set stage final
source flow/checks.tcl
