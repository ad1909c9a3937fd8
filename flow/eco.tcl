# ============================================================================
# eco.tcl    Macro clock sizes and hold on extracted wires
# ============================================================================

set lib_corners {slow fast}
source flow/load.tcl

read_db $build_dir/route/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Each corner reads the route stage's extraction, since one read serves the
# first corner alone. ECO_FAST_SPEF names another extraction of the same
# layout for the fast corner, where hold is judged.
foreach corner $lib_corners {
    set spef $build_dir/route/$design.spef
    if {$corner eq "fast" && [info exists ::env(ECO_FAST_SPEF)] && $::env(ECO_FAST_SPEF) ne ""} {
        set spef $::env(ECO_FAST_SPEF)
    }
    read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Cells and places before the changes
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree stage foresees each branch from placement's wires. Long branches
# came out up to 8 ps faster once routed, and the registers' mean moved by
# up to 10 ps, so the size of the buffer at each clock pin is chosen again
# on the extracted wires.
proc slow_arrival {pin clock} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "No arrival of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

set macro_target [expr {[mean_clock_arrival core_clk slow] - $macro_clock_lead}]
if {$macro_target_from_launch} {
    source flow/macro_launch.tcl
    set macro_targets [launch_targets 0]

    # The layout checks measure each macro against the target set here.
    set target_file [open $build_dir/eco/macro_targets.txt w]
    puts $target_file "# Macro clock targets at SS of the ECO stage (flow/eco.tcl, flow/macro_launch.tcl), in ps"
    dict for {name figures} $macro_targets {
        puts $target_file [format "%s %.3f" $name [lindex $figures 3]]
    }
    close $target_file
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name   [$inst getName]
    set target $macro_target
    if {$macro_target_from_launch} {
        set target [lindex [dict get $macro_targets $name] 3]
    }
    set driver [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    if {![string match macro_clock* [$driver getName]]} {
        error "Clock pin of $name is not driven by its branch"
    }
    set was       [[$driver getMaster] getName]
    set was_time  [slow_arrival [get_pins $name/clk] core_clk]
    set best      $was
    set best_miss [expr {abs($was_time - $target)}]
    foreach master $macro_pin_buffers {
        replace_cell [$driver getName] $master
        set miss [expr {abs([slow_arrival [get_pins $name/clk] core_clk] - $target)}]
        if {$miss < $best_miss - 1.0} {
            set best      $master
            set best_miss $miss
        }
    }
    replace_cell [$driver getName] $best
    puts [format "Macro clock: %s at %.1f ps with %s, at %.1f ps with %s, against %.1f ps" $name \
              $was_time $was [slow_arrival [get_pins $name/clk] core_clk] $best $target]
    if {$macro_target_from_launch} {
        report_macro_lead $name $macro_targets
    }
}

# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------

# SLVT logic cells whose output has setup slack to spare at every corner
# go to LVT, which keeps pins and wires. repair_timing -recover_power sized
# 5,700 cells at once, fell below its margin and took all back (run 69),
# so the swaps go in batches, most slack first, and a
# batch that leaves a path below the margin is split and tried again.
proc clock_cells {} {
    set cells [dict create]
    set front {}
    foreach port {core_clk ctrl_clk} {
        lappend front [[[ord::get_db_block] findBTerm $port] getNet]
    }
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $cells [$inst getName]] ||
                ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
                continue
            }
            dict set cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend front [$output getNet]
                }
            }
        }
    }
    return $cells
}

proc output_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc swap_batch {batch margin} {
    foreach entry $batch {
        lassign $entry name slow fast
        replace_cell $name $fast
    }
    if {[worst_slack -max] >= $margin} {
        return [llength $batch]
    }
    foreach entry $batch {
        lassign $entry name slow fast
        replace_cell $name $slow
    }
    if {[llength $batch] == 1} {
        return 0
    }
    set half [expr {[llength $batch] / 2}]
    return [expr {[swap_batch [lrange $batch 0 [expr {$half - 1}]] $margin] +
                  [swap_batch [lrange $batch $half end] $margin]}]
}

if {$recover_power} {
    set start_slack [worst_slack -max]
    set skip [clock_cells]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch] || [dict exists $skip [$inst getName]] ||
            [regexp {^(DECAP|FILL|TAP|TIE)} $master]} {
            continue
        }
        set fast [regsub {_SL$} $master _L]
        if {[[ord::get_db] findMaster $fast] eq "NULL"} {
            continue
        }
        set slack [output_slack $inst]
        if {$slack ne "" && $slack > $recover_setup_margin + $recover_swap_guard} {
            lappend candidates [list [$inst getName] $master $fast $slack]
        }
    }
    set candidates [lsort -real -decreasing -index 3 $candidates]
    set swapped 0
    for {set first 0} {$first < [llength $candidates]} {incr first $recover_swap_batch} {
        set batch [lrange $candidates $first [expr {$first + $recover_swap_batch - 1}]]
        incr swapped [swap_batch [lmap entry $batch {lrange $entry 0 2}] $recover_setup_margin]
    }
    puts [format "Power recovery: %d of %d SLVT cells with over %.0f ps of slack now LVT, setup slack %.1f ps before, %.1f ps after" \
              $swapped [llength $candidates] [expr {$recover_setup_margin + $recover_swap_guard}] \
              $start_slack [worst_slack -max]]
    report_worst_slack -min -digits 1
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Each endpoint below eco_hold_margin at either corner gets a delay cell in
# front of it, up to eco_hold_rounds in all. repair_timing -hold on the
# extracted wires put 2,104 delay cells on five endpoints (run 50), so the
# cells are placed one by one.
#
# The port budgets count from one register chosen for both corners, while
# the sign-off times each corner alone against a register at that corner's
# own mean arrival. A path from an input port can then read hold at FF a
# few ps better here than at sign-off, so at the fast corner it is repaired
# to eco_port_hold_extra ps above the margin.
proc hold_endpoints {margin} {
    global eco_port_hold_extra
    set pins [dict create]
    foreach corner {slow fast} {
        set extra [expr {$corner eq "fast" ? $eco_port_hold_extra : 0}]
        foreach path_end [find_timing_paths -path_delay min -scene $corner -group_path_count 1000 \
                              -endpoint_path_count 1 -slack_max [expr {$margin + $extra}]] {
            set pin [get_property $path_end endpoint]
            if {$extra > 0 && [get_property $path_end slack] >= $margin &&
                [string first / [get_full_name [get_property $path_end startpoint]]] >= 0} {
                continue
            }
            dict set pins [get_full_name $pin] $pin
        }
    }
    return [dict values $pins]
}

unset_dont_use $hold_cells
set hold_inserted 0
set hold_spared   [dict create]
proc hold_slack {pin corner} {
    set ends [find_timing_paths -to $pin -path_delay min -scene $corner]
    if {![llength $ends]} {
        return 1e9
    }
    return [get_property [lindex $ends 0] slack]
}
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
    set pins [hold_endpoints $eco_hold_margin]
    if {![llength $pins]} {
        break
    }
    foreach pin $pins {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL"} {
            error "Hold endpoint [get_full_name $pin] is not on a placed cell"
        }
        lassign [$inst getLocation] x y
        if {$eco_hold_at_pin && [[$inst getMaster] isBlock]} {
            lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
        }
        # A delay cell on an endpoint with less setup slack than its own
        # delay broke setup there (run record 21, runs 124 to 126), so
        # such an endpoint is left alone while its hold slack at either
        # corner stays above eco_hold_tight_margin.
        # Where the hold path comes from an input port, whose hold reads
        # up to eco_port_hold_extra ps better here than at sign-off, the
        # delay cell goes after the port's input buffer instead, off the
        # setup path (run record 21, run 128's first sign-off).
        if {$eco_hold_setup_guard > 0} {
            set setup_end [find_timing_paths -to $pin -path_delay max -scene slow]
            if {[llength $setup_end] && [get_property [lindex $setup_end 0] slack] < $eco_hold_setup_guard} {
                set hold_end [find_timing_paths -to $pin -path_delay min -scene fast]
                set start [expr {[llength $hold_end] ? [get_property [lindex $hold_end 0] startpoint] : ""}]
                if {$start ne "" && [string first / [get_full_name $start]] < 0} {
                    set port [$block findBTerm [get_full_name $start]]
                    set driver [lindex [[$port getNet] getITerms] 0]
                    set buffered [[[$driver getInst] findITerm Y] getNet]
                    if {![dict exists $hold_spared [$buffered getName]]} {
                        lassign [[$driver getInst] getLocation] bx by
                        insert_buffer -buffer_cell [lindex $hold_cells 0] -net [get_nets [$buffered getName]] \
                            -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]] \
                            -buffer_name hold_eco -net_name hold_eco
                        dict set hold_spared [$buffered getName] [format "input %s delayed after its buffer for %s" \
                            [get_full_name $start] [get_full_name $pin]]
                        incr hold_inserted
                    }
                    continue
                }
                set hold_worst [expr {min([hold_slack $pin slow], [hold_slack $pin fast])}]
                if {$hold_worst >= $eco_hold_tight_margin} {
                    dict set hold_spared [get_full_name $pin] [format "%s left without a delay cell, setup %.1f ps, hold %.1f ps" \
                        [get_full_name $pin] [get_property [lindex $setup_end 0] slack] $hold_worst]
                    continue
                }
            }
        }
        insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name hold_eco -net_name hold_eco
        incr hold_inserted
    }
    puts "ECO hold round $round: [llength $pins] endpoints below $eco_hold_margin ps"
}
set_dont_use $hold_cells

# Delay cells of the weakest size on long wires can break the slew limit,
# so the limits are repaired once more on the same extraction.
if {$eco_repair_limits} {
    unset_dont_use $hold_cells
    repair_design -slew_margin $slew_margin
    set_dont_use $hold_cells
}
set left [hold_endpoints $eco_hold_margin]
puts "ECO hold: $hold_inserted delay cells, [llength $left] endpoints left below $eco_hold_margin ps"
dict for {name text} $hold_spared {
    puts "ECO hold: $text"
}

# ----------------------------------------------------------------------------
# Placement and routing of the changes
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Wires of every net whose pins were added, resized or moved are routed anew.
# A cell that only changed flavour in place keeps its pin shapes and wires.
proc flavourless {master} {
    regsub {_ASAP7_75t_S?L$} $master {} 
}
set nets [dict create]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    if {$flavour_swaps_keep_wires && [dict exists $before $name]} {
        lassign [dict get $before $name] was_master was_x was_y
        lassign $now master x y
        if {$was_x == $x && $was_y == $y && [flavourless $was_master] eq [flavourless $master]} {
            incr swapped
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts [format "ECO: %d cells added or resized, %d of them changed flavour alone, %d nets routed anew" \
          [llength $changed] $swapped [dict size $nets]]

global_route -end_incremental
detailed_route -output_drc $build_dir/eco/drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $build_dir/eco/drc_filled.rpt

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

set stage eco
source flow/checks.tcl

write_db  $build_dir/eco/$design.odb
write_def $build_dir/eco/$design.def

# ----------------------------------------------------------------------------
# Timing of the written layout on extracted wires
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the results.
if {$eco_extract_at_end} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco/$design.spef
    read_spef $build_dir/eco/$design.spef
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}

