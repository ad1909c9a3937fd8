# ============================================================================
# detail_place.tcl    Timing repair and legal placement
# ============================================================================

source flow/load.tcl

read_db $build_dir/global_place/$design.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate, and gets its tree here.
estimate_parasitics -placement
repair_design

# Setup is repaired before the clock tree already, so that the tree starts
# from a netlist that meets the period with ideal clocks.
repair_timing -setup -setup_margin $place_setup_margin

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
detailed_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report_dir $build_dir/detail_place
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $report_dir/hold.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt
report_design_area

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

set stage detail_place
source flow/checks.tcl

write_db      $build_dir/detail_place/$design.odb
write_def     $build_dir/detail_place/$design.def
write_verilog $build_dir/detail_place/$design.v
