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

# Half the skew limit goes to the tree, the rest to routing and repair.
set_cts_config -buf_list $clock_buffers -root_buf $clock_root_buffer
clock_tree_synthesis -max_skew [expr {$max_skew / 2}]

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
# gets a clock buffer of its own at its clock pin, fed from the net of its
# tree whose slow-corner arrival, with the buffer and the wire to it, lies
# nearest to the registers' mean less macro_clock_lead. Nets behind the leaf
# clock gates are never taken, and a net feeds one macro at most.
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
set reach [expr {round($macro_clock_reach * $dbu)}]
set used_nets {}

dict for {name root} $macro_roots {
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} {
        error "Clock pin of macro $name has no shape"
    }

    # Distance of each net of the tree from the clock pin
    set distances {}
    foreach net [tree_nets [$block findNet $root]] {
        if {[$net getFirstOutput] eq "NULL" || [string match macro_clock* [$net getName]]} {
            continue
        }
        set nearest ""
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found && ($nearest eq "" || abs($x - $pin_x) + abs($y - $pin_y) < $nearest)} {
                set nearest [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            }
        }
        if {$nearest ne ""} {
            lappend distances [list $net $nearest]
        }
    }
    if {![llength $distances]} {
        error "The tree under $root has no placed net for macro $name"
    }

    # A macro far from every leaf, such as TW at the north edge, takes the
    # nets within reach of the nearest free one.
    set distances [lsort -integer -index 1 $distances]
    set limit [expr {max($reach, [lindex $distances 0 1] + $reach / 4)}]
    set best ""
    foreach entry $distances {
        lassign $entry net distance
        if {[$net getName] in $used_nets} {
            continue
        }
        if {$distance > $limit && $best ne ""} {
            break
        }
        set driver  [$net getFirstOutput]
        set arrival [slow_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] core_clk]
        set wire    [expr {$macro_wire_delay * $distance / $dbu}]
        set miss    [expr {abs($arrival + $wire + $macro_buffer_delay - $macro_target)}]
        if {$best eq "" || $miss < $best_miss} {
            set best $net
            set best_miss $miss
            set best_arrival [expr {$arrival + $wire + $macro_buffer_delay}]
        }
    }
    if {$best eq ""} {
        error "No free net of the tree under $root for macro $name"
    }
    lappend used_nets [$best getName]

    $pin connect $best
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $name/clk] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name macro_clock -net_name macro_clock
    puts [format "Macro clock: %s from %s, foreseen at %.1f ps against %.1f ps" \
              $name [$best getName] $best_arrival $macro_target]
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
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $tree_hold_margin
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose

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
