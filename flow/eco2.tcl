# ============================================================================
# eco2.tcl    Change 3 in the metal layers alone
# ============================================================================

set lib_corners {slow fast}
source flow/load.tcl

set eco_dir   $build_dir/eco2
set final_dir $eco_dir/final
file mkdir $final_dir

read_db $::env(ECO2_START_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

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

# Cells, places and orientations before the change, fill included
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}
set before [cell_state]

# ----------------------------------------------------------------------------
# Pin moves
# ----------------------------------------------------------------------------

# The route stage's layer adjustments
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_global_routing_layer_adjustment M6 $over_macro_adjustment
global_route -start_incremental

source flow/eco2_edit.tcl
source flow/eco2_patch.tcl

set touched_file [open $eco_dir/touched.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $touched_file $name
}
close $touched_file

# Scan chains with the spare flops that joined them
file mkdir $eco_dir/cts
set source [open $::env(ECO2_START_CHAINS)]
set target [open $eco_dir/cts/scan_chains.txt w]
set inserted 0
set shift 0
set current ""
while {[gets $source line] >= 0} {
    # Names keep the report's escapes, so each line is split as text.
    if {![regexp {^(\S+) (\S+) (\S+)( \S+)?$} $line -> chain index name clock]} {
        error "ECO2: unread chain report line: $line"
    }
    if {$chain ne $current} {
        set current $chain
        set shift 0
    }
    if {[string is integer -strict $index]} {
        set index [expr {$index + $shift}]
    }
    puts $target "$chain $index $name$clock"
    foreach {spare after} $chain_inserts {
        if {$name eq $after} {
            incr shift
            puts $target "$chain [expr {$index + 1}] $spare$clock"
            puts "ECO2: $spare joins chain $chain after $name"
            incr inserted
        }
    }
}
close $source
close $target
if {$inserted != [llength $chain_inserts] / 2} {
    error "ECO2: $inserted of [expr {[llength $chain_inserts] / 2}] spare flops found a place in the chains"
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Only the nets whose pins moved lose their wires. Fill stays in place.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO2: [dict size $touched] nets routed anew"
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
puts "Overflow after global route: [overflow_edges] gcell edges"
detailed_route -output_drc $eco_dir/drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
global_connect
check_placement -verbose
drt::check_drc -output_file $eco_dir/drc_final.rpt

# A metal-only change leaves every cell as it was.
set after [cell_state]
set changed 0
dict for {name state} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $state} {
        puts "ECO2: cell $name changed from $state"
        incr changed
    }
}
if {[dict size $after] != [dict size $before] || $changed} {
    error "ECO2: $changed cells changed and [expr {[dict size $after] - [dict size $before]}] added"
}
puts "ECO2: [dict size $after] cells, none added, removed, moved or resized"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set stage eco2
source flow/checks.tcl

write_db  $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $final_dir/$design.v

# ----------------------------------------------------------------------------
# Timing of the changed paths on extracted wires
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the results.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef

foreach corner $lib_corners {
    report_checks -path_delay max -scene $corner -group_path_count 20 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $final_dir/setup_$corner.rpt
    report_checks -path_delay min -scene $corner -group_path_count 20 -sort_by_slack \
        -digits 1 > $final_dir/hold_$corner.rpt
}
set changed_paths [open $final_dir/changed_paths.rpt w]
foreach corner $lib_corners {
    foreach pin {spare_ctrl_flop_0/D spare_ctrl_flop_0/SI u_status.error_count\[24\]\$_DFFE_PP_/SI
                 u_ctrl.axil_rdata\[0\]\$_DFFE_PP_/D u_ctrl.axil_rdata\[1\]\$_DFFE_PP_/D
                 u_ctrl.axil_rdata\[4\]\$_DFFE_PP_/D} {
        foreach kind {max min} {
            set paths [find_timing_paths -to [get_pins $pin] -path_delay $kind -scene $corner -group_path_count 1]
            set line [format "Changed path %-4s %-5s %-40s slack %8.1f ps" $kind $corner $pin \
                          [get_property [lindex $paths 0] slack]]
            puts $line
            puts $changed_paths $line
        }
    }
}
close $changed_paths
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_latency -digits 1 > $final_dir/clock.rpt
report_clock_skew -digits 1 >> $final_dir/clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final_dir/limits.rpt
report_design_area
