# ============================================================================
# cts.tcl    Clock tree and timing repair at both corners
# ============================================================================

set lib_corners {slow fast}
source flow/load.tcl

read_db $build_dir/detail_place/$design.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um. The tree is routed on M4 to
# M7, so it is estimated as M5 wire (19 ohm/um) instead.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port must meet a buffer before its logic. The clock ports
# get theirs from the tree.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Root gates at the clock port
# ----------------------------------------------------------------------------

# The root gates stand in the first rows above the core_clk pin, so
# that each is the first cell of its trunk.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set row_y    [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set offset   -6.0
foreach gate $root_gates {
    set inst [$block findInst $gate.u_icg]
    if {$inst eq "NULL"} {
        error "Root gate $gate.u_icg is missing"
    }
    place_inst -name [$inst getName] -location [list [expr {$port_x + $offset}] [expr {$row_y + 0.27}]]
    set offset [expr {$offset + 3.0}]
}
detailed_placement
foreach gate $root_gates {
    [$block findInst $gate.u_icg] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The macros' clock pins stay off the tree while it is built, and are joined
# to the register tree once it stands, at a chosen arrival.
set macro_roots {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    dict set macro_roots [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Leaf gates of synthesis, which the root gates of the RTL are not
if {$leaf_gate_cell ne ""} {
    unset_dont_use $leaf_gate_cell
    set swapped 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $leaf_gate_master && ![$inst isDoNotTouch]} {
            replace_cell [$inst getName] $leaf_gate_cell
            incr swapped
        }
    }
    set_dont_use $leaf_gate_cell
    puts "Clock tree: $swapped leaf gates now $leaf_gate_cell"
}

# Half the skew limit goes to the tree, the rest to routing and repair.
set_cts_config -buf_list $clock_buffers -root_buf $clock_root_buffer
clock_tree_synthesis -max_skew [expr {$max_skew / 2}] {*}$clock_tree_options

# ----------------------------------------------------------------------------
# Control tree balanced to the core tree
# ----------------------------------------------------------------------------

# The control tree has a tenth of the core tree's registers and no root
# gates, so it ends early. Buffers at its root, beside the ctrl_clk pin,
# bring its mean arrival within one buffer of the core tree's. The mean
# register arrival counts only once the tree is marked as built.
estimate_parasitics -placement
set ::clock_tree_built 1
set port_box [[lindex [[$block findBTerm ctrl_clk] getBPins] 0] getBBox]
set ctrl_place [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] [expr {$row_y + 1.0}]]
set ctrl_buffers 0
while {[mean_clock_arrival core_clk slow] - [mean_clock_arrival ctrl_clk slow] > $ctrl_buffer_delay} {
    insert_buffer -buffer_cell $ctrl_delay_buffer -net [[$block findBTerm ctrl_clk] getNet] \
        -location $ctrl_place -buffer_name ctrl_clock_delay -net_name ctrl_clock_delay
    estimate_parasitics -placement
    incr ctrl_buffers
}
detailed_placement
estimate_parasitics -placement
puts [format "Control tree: %d buffers at the root, mean arrival %.1f ps against %.1f ps" $ctrl_buffers \
          [mean_clock_arrival ctrl_clk slow] [mean_clock_arrival core_clk slow]]

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# A macro's inputs need 50 ps of hold, which its flops' clock-to-output
# nearly covers if the macro is clocked that much before them. Each macro
# gets a buffered branch of its own, tapped from its root gate's output (the
# clock port for TW) or from a net of the tree above the leaf gates. The tap
# is the one whose foreseen arrival, macro_branch_base plus
# macro_branch_rate per um of branch, comes nearest below the registers'
# mean less macro_clock_lead. Delay buffers then bring the branch's measured
# arrival to within macro_branch_tolerance of that target. A branch runs
# straight from its tap to a column beside the macro's pin edge and along
# it to the clock pin, never across a macro, with a buffer every
# macro_branch_step um. Unbuffered taps took 30 ps more than foreseen on
# the long wires to the upper macros.
proc slow_arrival {pin clock} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "No arrival of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Nets of the tree from a root net down to the leaf gates
proc tree_nets {net} {
    set nets {}
    set front [list $net]
    while {[llength $front]} {
        set net   [lindex $front 0]
        set front [lrange $front 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend front [$out getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# Whether a horizontal or vertical segment crosses a macro and its halo
proc crosses_macro {x1 y1 x2 y2} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box lx ly ux uy
        if {max($x1, $x2) > $lx && min($x1, $x2) < $ux && max($y1, $y2) > $ly && min($y1, $y2) < $uy} {
            return 1
        }
    }
    return 0
}

set halo [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
                                  [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
    }
}

set macro_target [expr {[mean_clock_arrival core_clk slow] - $macro_clock_lead + $macro_route_shift}]
set step         [expr {round($macro_branch_step * $dbu)}]

# Per-macro targets from the registers that launch into each macro
if {$macro_target_from_launch} {
    source flow/macro_launch.tcl
    set macro_targets [launch_targets $macro_route_shift]
}

dict for {name root} $macro_roots {
    set inst [$block findInst $name]
    set pin  [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set target $macro_target
    if {$macro_target_from_launch} {
        set target [lindex [dict get $macro_targets $name] 3]
    }
    if {!$found} {
        error "Clock pin of macro $name has no shape"
    }

    # Column beside the pin edge, outside the halo
    set box [$inst getBBox]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set column_x [expr {[$box xMin] - $halo - round($macro_branch_offset * $dbu)}]
    } else {
        set column_x [expr {[$box xMax] + $halo + round($macro_branch_offset * $dbu)}]
    }

    # Taps: the root's driver, or its port, and every pin of the tree's nets
    set root_net [$block findNet $root]
    set taps {}
    foreach net [tree_nets $root_net] {
        if {[string match macro_clock* [$net getName]]} {
            continue
        }
        set points {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend points [list $x $y [sta_pin $iterm]]
            }
        }
        foreach bterm [$net getBTerms] {
            set pin_box [[lindex [$bterm getBPins] 0] getBBox]
            lappend points [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMax] ""]
        }
        foreach point $points {
            lassign $point x y sta
            if {[crosses_macro $x $y $column_x $y] || [crosses_macro $column_x $y $column_x $pin_y]} {
                continue
            }
            set start    [expr {$sta eq "" ? 0.0 : [slow_arrival $sta core_clk]}]
            set length   [expr {abs($column_x - $x) + abs($pin_y - $y)}]
            set foreseen [expr {$start + $macro_branch_base + $macro_branch_rate * $length / $dbu}]
            lappend taps [list $net $x $y $length $foreseen]
        }
    }
    if {![llength $taps]} {
        error "No tap of the tree under $root reaches macro $name without crossing a macro"
    }

    # Latest tap that is foreseen no later than the target, else the earliest
    set best ""
    foreach tap $taps {
        set foreseen [lindex $tap 4]
        if {$best eq ""} {
            set best $tap
            continue
        }
        set best_foreseen [lindex $best 4]
        set aim [expr {$target - $macro_tap_early}]
        if {($foreseen <= $aim && ($best_foreseen > $aim || $foreseen > $best_foreseen)) ||
            ($foreseen > $aim && $best_foreseen > $aim && $foreseen < $best_foreseen)} {
            set best $tap
        }
    }
    lassign $best tap_net tap_x tap_y length foreseen

    # Buffer sites from the clock pin back to the tap, one every step, and a
    # small buffer at the tap, which keeps the branch's wire off the tree net
    set across [expr {abs($column_x - $tap_x)}]
    set sites {}
    for {set along $length} {$along == $length || $along > $step / 2} {set along [expr {$along - $step}]} {
        if {$along <= $across} {
            set x [expr {$tap_x + ($column_x > $tap_x ? $along : -$along)}]
            set y $tap_y
        } else {
            set x $column_x
            set y [expr {$tap_y + ($pin_y > $tap_y ? 1 : -1) * ($along - $across)}]
        }
        lappend sites [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    lappend sites [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]]

    $pin connect $tap_net
    set load $pin
    foreach site $sites {
        set cell [expr {$site eq [lindex $sites end] ? $macro_root_buffer : $macro_clock_buffer}]
        insert_buffer -buffer_cell $cell -load_pins [sta_pin $load] -location $site \
            -buffer_name macro_clock -net_name macro_clock
        set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
    }

    # Delay buffers ahead of the last branch buffer, where they drive one
    # buffer input and not the macro's 25 fF pin, while a whole one fits
    # before the target. The size of the last buffer covers the rest.
    set last [[[$pin getNet] getFirstOutput] getInst]
    estimate_parasitics -placement
    set arrival [slow_arrival [get_pins $name/clk] core_clk]
    set pads 0
    set pad_delay $macro_pad_delay
    while {$target - $arrival > max($macro_branch_tolerance, $pad_delay)} {
        insert_buffer -buffer_cell $macro_pad_buffer -load_pins [get_pins [$last getName]/A] \
            -location [lindex $sites 0] -buffer_name macro_clock -net_name macro_clock
        estimate_parasitics -placement
        set before  $arrival
        set arrival [slow_arrival [get_pins $name/clk] core_clk]
        set pad_delay [expr {$arrival - $before}]
        incr pads
    }

    # The buffer at the clock pin drives 25 fF, so its size moves the
    # arrival by a few ps a step. The size nearest the target is kept.
    set best_master [[$last getMaster] getName]
    set best_miss   [expr {abs($arrival - $target)}]
    foreach master $macro_pin_buffers {
        replace_cell [$last getName] $master
        estimate_parasitics -placement
        set miss [expr {abs([slow_arrival [get_pins $name/clk] core_clk] - $target)}]
        if {$miss < $best_miss} {
            set best_master $master
            set best_miss   $miss
        }
    }
    replace_cell [$last getName] $best_master
    estimate_parasitics -placement
    set arrival [slow_arrival [get_pins $name/clk] core_clk]
    puts [format "Macro clock: %s tapped at %s, branch of %d buffers over %.0f um, %d delay buffers and %s at the pin, foreseen at %.1f ps, at %.1f ps against %.1f ps" \
              $name [$tap_net getName] [llength $sites] [expr {double($length) / $dbu}] $pads $best_master \
              $foreseen $arrival $target]
    if {$macro_target_from_launch} {
        report_macro_lead $name $macro_targets
    }
}
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains by leaf net
# ----------------------------------------------------------------------------

source flow/scan_reorder.tcl

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which the constraints
# only find once the tree is built.
read_sdc $func_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The constraints hold scan_en low, which leaves its net and the chains'
# shift paths out of repair. It is freed here, so that its tree meets the
# slew limit and the shift paths get their delay cells, and held low again
# after. The kit's delay cells are barred with the other weak cells, and are
# freed for hold repair alone.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $tree_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spare clusters for a later metal-only change stand in the base layers
# before routing, in free sites near the registers that they serve.
if {$spares_before_route} {
    source flow/eco1_spares.tcl
    place_spare_cells place
    global_connect
    check_placement -verbose
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report_dir $build_dir/cts
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/hold.rpt
report_clock_latency -digits 1 > $report_dir/clock.rpt
foreach name [dict keys $macro_roots] {
    puts [format "Macro clock: %s at %.1f ps" $name [slow_arrival [get_pins $name/clk] core_clk]]
    if {$macro_target_from_launch} {
        report_macro_lead $name $macro_targets
    }
}
report_clock_skew -digits 1 >> $report_dir/clock.rpt
report_clock_skew -hold -digits 1 >> $report_dir/clock.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt
report_design_area

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

set stage cts
source flow/checks.tcl

write_db  $build_dir/cts/$design.odb
write_def $build_dir/cts/$design.def
