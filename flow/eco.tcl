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
# first corner alone.
foreach corner $lib_corners {
    read_spef -corner $corner $build_dir/route/$design.spef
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
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name   [$inst getName]
    set driver [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    if {![string match macro_clock* [$driver getName]]} {
        error "Clock pin of $name is not driven by its branch"
    }
    set was       [[$driver getMaster] getName]
    set was_time  [slow_arrival [get_pins $name/clk] core_clk]
    set best      $was
    set best_miss [expr {abs($was_time - $macro_target)}]
    foreach master $macro_pin_buffers {
        replace_cell [$driver getName] $master
        set miss [expr {abs([slow_arrival [get_pins $name/clk] core_clk] - $macro_target)}]
        if {$miss < $best_miss - 1.0} {
            set best      $master
            set best_miss $miss
        }
    }
    replace_cell [$driver getName] $best
    puts [format "Macro clock: %s at %.1f ps with %s, at %.1f ps with %s, against %.1f ps" $name \
              $was_time $was [slow_arrival [get_pins $name/clk] core_clk] $best $macro_target]
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Each endpoint below eco_hold_margin at either corner gets a delay cell in
# front of it, up to eco_hold_rounds in all. repair_timing -hold on the
# extracted wires put 2,104 delay cells on five endpoints (run 50), so the
# cells are placed one by one.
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

unset_dont_use $hold_cells
set hold_inserted 0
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
        insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name hold_eco -net_name hold_eco
        incr hold_inserted
    }
    puts "ECO hold round $round: [llength $pins] endpoints below $eco_hold_margin ps"
}
set_dont_use $hold_cells
set left [hold_endpoints $eco_hold_margin]
puts "ECO hold: $hold_inserted delay cells, [llength $left] endpoints left below $eco_hold_margin ps"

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
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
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
puts [format "ECO: %d cells added or resized, %d nets routed anew" [llength $changed] [dict size $nets]]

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
