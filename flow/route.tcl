# ============================================================================
# route.tcl    Global and detailed routing, antennas and fill
# ============================================================================

set lib_corners {slow fast}
source flow/load.tcl

read_db $build_dir/cts/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set report_dir $build_dir/route

# The router writes a congestion report only where it finds overflow, so an
# old one is removed first. Each route also counts its gcell edges over
# their adjusted capacity from the router's own grid.
file delete $report_dir/congestion.rpt $report_dir/congestion_repair.rpt

proc overflow_edges {} {
    set grid    [[ord::get_db_block] getGCellGrid]
    set columns [llength [$grid getGridX]]
    set rows    [llength [$grid getGridY]]
    set edges   0
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                if {[$grid getUsage $layer $column $row] > [$grid getCapacity $layer $column $row]} {
                    incr edges
                }
            }
        }
    }
    return $edges
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M6 is the only horizontal layer over the macros, so every wire across
# the R1 and R2 columns takes it. It keeps a smaller share back, since no
# pin over the macros needs room for access.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_global_routing_layer_adjustment M6 $over_macro_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt -verbose {*}$global_route_options
puts "Overflow after global route: [overflow_edges] gcell edges"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# scan_en free and delay cells as in the clock tree stage
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
# The repair sizes all cells together, for slack and area, also on paths
# that met. With hold repaired on placement's estimates that costs about 150
# delay cells, and gave 12 ps more setup than -few_cells (runs 51 and 52).
repair_timing -setup -setup_margin $route_setup_margin

# Global routes price the tree's nets at more capacitance and resistance
# than extraction does (13% and 22% over the clock nets of run 30), which
# takes 7 ps from the average hold slack, and extraction gives it back.
# Placement's estimate of the clock nets lies within 2% of extraction, so
# hold is repaired on it.
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin

# Hold cells of the weakest size on the long wires to the macros' data pins
# broke the slew limit after extraction, so the limits are repaired again
# with the delay cells free to be resized, and hold after that. New cells'
# nets have no global route until the incremental route ends, so this
# repair runs on placement's estimates as well.
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]

detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
puts "Overflow after repair: [overflow_edges] gcell edges"

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1

# ASAP7's technology LEF has no antenna rules, so this is expected to find
# nothing. It runs to show that.
check_antennas -report_file $report_dir/antenna.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# Fill comes after the wires, so the routed layout is checked again with it.
drt::check_drc -output_file $report_dir/drc_filled.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the results are written first.
write_db  $build_dir/route/$design.odb
write_def $build_dir/route/$design.def

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/$design.spef
read_spef $report_dir/$design.spef
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/hold.rpt
report_clock_latency -digits 1 > $report_dir/clock.rpt
report_clock_skew -digits 1 >> $report_dir/clock.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt
report_design_area

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set stage route
source flow/checks.tcl
