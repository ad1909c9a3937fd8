# ============================================================================
# eco1.tcl    Change 1 on the released database
# ============================================================================

set lib_corners {slow fast}
source flow/load.tcl

set eco_dir   $build_dir/eco1
set final_dir $eco_dir/final
file mkdir $final_dir $eco_dir/cts

# Released registers whose next state the patch changes: the read data bits
# of ID's revision and of REFUSAL, and both responses, since 0x038 is now
# mapped.
set changed_registers {
    {u_ctrl\.axil_rdata\\\[([0-2]|[89]|1[0-2])\\\]\$_DFFE_PP_}
    {u_ctrl\.axil_(rresp|bresp)\\\[[01]\\\]\$_DFFE_PP_}
}
set new_flops_per_chain 10
set eco_scan_master     SDFHx1_ASAP7_75t_L
# Rounds of repair and routing on extracted wires
set eco_rounds          4
# Released paths below this setup slack in ps, after the patch, lose the
# loads that the patch put on them. The release's worst path had 88 ps.
set eco_setup_keep      80
set eco_isolation_buffer BUFx2_ASAP7_75t_L

read_db $build_dir/final/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Released state
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Connectivity and places for the patch script
set dump [open $eco_dir/layout.txt w]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                puts $dump "M [$master getName] [$mterm getName] [$mterm getIoType]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL"} {
        puts $dump "P [$bterm getName] [[$bterm getNet] getName] [$bterm getIoType]"
    }
}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $dump "I [$inst getName] [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            puts $dump "C [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
        }
    }
}
close $dump

set patch_args [list --layout $eco_dir/layout.txt --patched $eco_dir/synth/$design.v \
                    --chains $build_dir/cts/scan_chains.txt --scan-master $eco_scan_master \
                    --max-per-chain $new_flops_per_chain --tcl $eco_dir/patch.tcl \
                    --chains-out $eco_dir/cts/scan_chains.txt --report $eco_dir/patch.txt]
foreach pattern $changed_registers {
    lappend patch_args --changed $pattern
}
puts [exec python3 flow/eco1_patch.py {*}$patch_args]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# The route stage's layer adjustments, and its count of gcell edges over
# their adjusted capacity
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_global_routing_layer_adjustment M6 $over_macro_adjustment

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

remove_fillers
global_route -start_incremental

set touched [dict create]

proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
    }
}

proc eco_net {name} {
    global block
    odb::dbNet_create $block $name
}

proc eco_cell {name master x y} {
    global block
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "ECO cell $name of $master could not be made"
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}

proc eco_connect {name pin net_name} {
    global block
    set cell [$block findInst $name]
    set net  [$block findNet $net_name]
    if {$cell eq "NULL" || $net eq "NULL"} {
        error "ECO connection $name/$pin to $net_name names a missing object"
    }
    set iterm [$cell findITerm $pin]
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc eco_remove {name} {
    global block
    set cell [$block findInst $name]
    if {$cell eq "NULL"} {
        error "ECO removal names a missing cell $name"
    }
    foreach iterm [$cell getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $cell
}

source $eco_dir/patch.tcl

# Nets that the removals left with no pins
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "ECO patch: [dict size $touched] nets touched, $emptied emptied nets removed"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# A new cell that starts off the rows, over a macro or in a channel, is
# moved first to the nearest row, since the legalizer otherwise takes it up
# to 60 um away.
proc move_onto_rows {} {
    global block before
    set boxes {}
    foreach row [$block getRows] {
        lappend boxes [$row getBBox]
    }
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set best ""
        foreach box $boxes {
            set nx [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
            set ny [$box yMin]
            set distance [expr {abs($nx - $x) + ($y < $ny ? $ny - $y : max(0, $y - [$box yMax]))}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $nx [expr {$y < $ny || $y > [$box yMax] ? $ny : $y}]]
            }
        }
        $inst setLocation [lindex $best 1] [lindex $best 2]
    }
}

# Released cells are locked, so that only new cells move into the gaps.
proc place_new_cells {} {
    global block before
    move_onto_rows
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
}

place_new_cells

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The base layers are open in this change, so spare clusters for a later
# metal-only change are placed in the gaps that the new cells left.
source flow/eco1_spares.tcl
place_spare_cells place

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

proc route_touched {label} {
    global block touched build_dir signal_layers eco_dir before
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO $label: [dict size $touched] nets routed anew"
    global_route -end_incremental -congestion_report_file $eco_dir/congestion_$label.rpt
    puts "ECO $label: [overflow_edges] gcell edges over capacity"
    detailed_route -output_drc $eco_dir/drc_$label.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -verbose 1
}

# ----------------------------------------------------------------------------
# Routing, and timing of the changed logic on extracted wires
# ----------------------------------------------------------------------------

# Released cells keep their masters and places, so repairs size and buffer
# the new cells alone.
proc hold_released {} {
    global block before
    set names {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lappend names [$inst getName]
        }
    }
    set_dont_touch [get_cells $names]
}

proc hold_endpoints {margin} {
    set pins [dict create]
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -scene $corner -group_path_count 1000 \
                              -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_property $path_end endpoint]
            dict set pins [get_full_name $pin] $pin
        }
    }
    return [dict values $pins]
}

# Nets of released paths below eco_setup_keep that took loads of new cells.
# Each gets a buffer at its driver for the new loads alone, so that their
# wire leaves the released path.
proc isolate_new_loads {keep} {
    global block before dbu
    set isolated 0
    set seen [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                          -slack_max $keep] {
        foreach point [$path_end points] {
            set net [$block findNet [get_full_name [get_nets -of_objects [$point pin]]]]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![dict exists $before [[$driver getInst] getName]]} {
                continue
            }
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![dict exists $before [[$iterm getInst] getName]]} {
                    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                }
            }
            if {![llength $loads]} {
                continue
            }
            lassign [[$driver getInst] getLocation] x y
            insert_buffer -buffer_cell $::eco_isolation_buffer -load_pins $loads \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco1_isolate -net_name eco1_isolate
            incr isolated
        }
    }
    return $isolated
}

proc extract {name} {
    global eco_dir platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $eco_dir/$name.spef
    read_spef $eco_dir/$name.spef
}

route_touched patch
puts "Overflow after global route: [overflow_edges] gcell edges"
hold_released
set hold_inserted 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    extract round$round
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    puts [format "ECO round %d: worst setup %.1f ps, worst hold %.1f ps" $round $setup $hold]
    global_route -start_incremental
    set isolated [isolate_new_loads $eco_setup_keep]
    puts "ECO round $round: $isolated released nets isolated from new loads"
    if {$setup >= 0 && $hold >= $eco_hold_margin && !$isolated} {
        global_route -end_incremental
        break
    }
    if {$setup < 0} {
        repair_timing -setup -setup_margin $setup_margin
    }

    # Hold below the margin gets a delay cell at its endpoint, as in the
    # release's ECO stage.
    unset_dont_use $hold_cells
    set pins [hold_endpoints $eco_hold_margin]
    foreach pin $pins {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        lassign [$inst getLocation] x y
        set cell [get_cells -of_objects $pin]
        unset_dont_touch $cell
        insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco1_hold -net_name eco1_hold
        if {[dict exists $before [$inst getName]]} {
            set_dont_touch $cell
        }
        incr hold_inserted
    }
    set_dont_use $hold_cells
    puts "ECO round $round: [llength $pins] endpoints below $eco_hold_margin ps of hold"

    place_new_cells
    route_touched round$round
}
puts "ECO hold: $hold_inserted delay cells"
puts "Overflow after repair: [overflow_edges] gcell edges"

# ----------------------------------------------------------------------------
# Fill, results and checks
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $eco_dir/drc_filled.rpt

write_db  $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $final_dir/$design.v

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

set stage eco1
source flow/checks.tcl
