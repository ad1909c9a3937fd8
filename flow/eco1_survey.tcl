# ============================================================================
# eco1_survey.tcl    Room and routing around the change 1 regions
# ============================================================================

set lib_corners {slow fast}
source flow/load.tcl
source flow/eco1_spares.tcl

set survey_db $build_dir/final/$design.odb
if {[info exists ::env(ECO1_SURVEY_DB)]} {
    set survey_db $::env(ECO1_SURVEY_DB)
}
read_db $survey_db
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
puts "Survey of $survey_db"

# Cells, utilization and free sites in a box in um. Fill counts as free, and
# so do sites under no cell; blockages do not.
proc area_figures {lx ly ux uy} {
    global fill_cells tap_cell
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    lassign [lmap value [list $lx $ly $ux $uy] {expr {round($value * $dbu)}}] lx ly ux uy

    set rows {}
    set rows_at [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $lx || [$box xMin] >= $ux || [$box yMax] <= $ly || [$box yMin] >= $uy} {
            continue
        }
        lassign [$row getOrigin] x0 y0
        set pitch  [$row getSpacing]
        set first  [expr {max(0, int(ceil(double($lx - $x0) / $pitch)))}]
        set last   [expr {min([$row getSiteCount], int(floor(double($ux - $x0) / $pitch)))}]
        set height [expr {[$box yMax] - [$box yMin]}]
        if {$last > $first && $y0 >= $ly && $y0 + $height <= $uy} {
            dict lappend rows_at $y0 [llength $rows]
            lappend rows [list $x0 $y0 $pitch $first $last $height]
        }
    }
    if {![llength $rows]} {
        error "No whole row in the box ($lx, $ly) to ($ux, $uy)"
    }
    set base   [tcl::mathfunc::min {*}[dict keys $rows_at]]
    set height [lindex $rows 0 5]

    set cells 0
    set area  0.0
    set taken [dict create]
    set shapes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $fill_cells || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] <= $lx || [$box xMin] >= $ux || [$box yMax] <= $ly || [$box yMin] >= $uy} {
            continue
        }
        if {[$master getName] ne $tap_cell} {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
                incr cells
            }
        }
        set area [expr {$area + double(min([$box xMax], $ux) - max([$box xMin], $lx)) *
                                (min([$box yMax], $uy) - max([$box yMin], $ly))}]
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach shape $shapes {
        lassign $shape shape_lx shape_ly shape_ux shape_uy
        for {set k [expr {int(floor(double($shape_ly - $base) / $height))}]} \
            {$base + $k * $height < $shape_uy} {incr k} {
            set y0 [expr {$base + $k * $height}]
            if {![dict exists $rows_at $y0]} {
                continue
            }
            foreach index [dict get $rows_at $y0] {
                lassign [lindex $rows $index] x0 - pitch
                dict lappend taken $index [list [expr {int(floor(double($shape_lx - $x0) / $pitch))}] \
                                               [expr {int(ceil(double($shape_ux - $x0) / $pitch))}]]
            }
        }
    }

    set sites 0
    set free  0
    set gaps  {}
    set row_area 0.0
    set index 0
    foreach row $rows {
        lassign $row x0 y0 pitch first last
        incr sites [expr {$last - $first}]
        set row_area [expr {$row_area + double($last - $first) * $pitch * $height}]
        set spans {}
        if {[dict exists $taken $index]} {
            set spans [lsort -integer -index 0 [dict get $taken $index]]
        }
        set at $first
        foreach span $spans {
            lassign $span start end
            set start [expr {min(max($start, $first), $last)}]
            if {$start > $at} {
                incr free [expr {$start - $at}]
                lappend gaps [list [expr {$start - $at}] [expr {$x0 + $at * $pitch}] $y0]
            }
            set at [expr {max($at, min($end, $last))}]
        }
        if {$last > $at} {
            incr free [expr {$last - $at}]
            lappend gaps [list [expr {$last - $at}] [expr {$x0 + $at * $pitch}] $y0]
        }
        incr index
    }
    set site_area [expr {$sites ? $row_area / $sites / $dbu / $dbu : 0.0}]
    return [dict create cells $cells sites $sites free $free \
                free_area [expr {$free * $site_area}] \
                utilization [expr {$row_area > 0 ? 100.0 * $area / $row_area : 0.0}] \
                gaps [lsort -integer -decreasing -index 0 $gaps]]
}

proc figures_text {figures} {
    set dbu [[ord::get_db_block] getDefUnits]
    set largest {}
    foreach gap [lrange [dict get $figures gaps] 0 2] {
        lassign $gap width x y
        lappend largest [format "%d at (%.2f, %.2f)" $width [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    return [format "%d cells, utilization %.1f%%, %d free sites of %d (%.1f um2), largest gaps %s sites" \
                [dict get $figures cells] [dict get $figures utilization] [dict get $figures free] \
                [dict get $figures sites] [dict get $figures free_area] [join $largest ", "]]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The gcell usage is that of a fresh global route of this placement with
# the route stage's layer adjustments. The router counts a routed net as
# done, so the signal wires are dropped first, in this session only.
set dropped 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
    }
}
puts "Global route: $dropped routed nets set aside, layer adjustment $layer_adjustment, M6 $over_macro_adjustment"
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_global_routing_layer_adjustment M6 $over_macro_adjustment
global_route -verbose

# Usage of the whole die and of its gcells outside the macros, for
# comparison, since the macros block M2 to M4 in full.
set grid    [$block getGCellGrid]
set grid_x  [$grid getGridX]
set grid_y  [$grid getGridY]
set macros  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set half_x [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / 2}]
set half_y [expr {([lindex $grid_y 1] - [lindex $grid_y 0]) / 2}]
set outside {}
for {set row 0} {$row < [llength $grid_y]} {incr row} {
    set y [expr {[lindex $grid_y $row] + $half_y}]
    for {set column 0} {$column < [llength $grid_x]} {incr column} {
        set x [expr {[lindex $grid_x $column] + $half_x}]
        set covered 0
        foreach macro $macros {
            lassign $macro lx ly ux uy
            if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
                set covered 1
                break
            }
        }
        lappend outside [expr {!$covered}]
    }
}
lassign [split $signal_layers -] low_name high_name
set tech [ord::get_db_tech]
set die_parts {}
set free_parts {}
for {set level [[$tech findLayer $low_name] getRoutingLevel]} \
    {$level <= [[$tech findLayer $high_name] getRoutingLevel]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set usage 0.0
    set capacity 0.0
    set free_usage 0.0
    set free_capacity 0.0
    set index 0
    for {set row 0} {$row < [llength $grid_y]} {incr row} {
        for {set column 0} {$column < [llength $grid_x]} {incr column} {
            set used [$grid getUsage $layer $column $row]
            set room [$grid getCapacity $layer $column $row]
            set usage    [expr {$usage + $used}]
            set capacity [expr {$capacity + $room}]
            if {[lindex $outside $index]} {
                set free_usage    [expr {$free_usage + $used}]
                set free_capacity [expr {$free_capacity + $room}]
            }
            incr index
        }
    }
    lappend die_parts  [format "%s %.0f%%" [$layer getName] [expr {100.0 * $usage / $capacity}]]
    lappend free_parts [format "%s %.0f%%" [$layer getName] [expr {100.0 * $free_usage / $free_capacity}]]
}
puts "Gcell usage of the die, against the grid's capacity: [join $die_parts {, }]"
puts "Gcell usage outside the macros: [join $free_parts {, }]"

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set centres [place_spare_cells plan]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

set core    [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
puts "Core: [figures_text [area_figures $core_lx $core_ly $core_ux $core_uy]]"

# A region is the square of side twice spare_reach around a cluster's
# centre, the window the spare_window square.
foreach {cluster patterns left_out dx dy} $spare_clusters {
    lassign [dict get $centres $cluster] cx cy
    set box [list [expr {max($core_lx, $cx - $spare_reach)}] [expr {max($core_ly, $cy - $spare_reach)}] \
                  [expr {min($core_ux, $cx + $spare_reach)}] [expr {min($core_uy, $cy + $spare_reach)}]]
    set registers 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set hit 1
            }
        }
        foreach pattern $left_out {
            if {[string match $pattern $name]} {
                set hit 0
            }
        }
        if {$hit} {
            lassign [$inst getLocation] x y
            set x [expr {double($x) / $dbu}]
            set y [expr {double($y) / $dbu}]
            if {$x >= [lindex $box 0] && $x < [lindex $box 2] && $y >= [lindex $box 1] && $y < [lindex $box 3]} {
                incr registers
            }
        }
    }
    puts [format "Region %s: (%.2f, %.2f) to (%.2f, %.2f) um, %d of its registers, %s" $cluster {*}$box \
              $registers [figures_text [area_figures {*}$box]]]

    set half [expr {$spare_window / 2.0}]
    set window [list [expr {max($core_lx, $cx - $half)}] [expr {max($core_ly, $cy - $half)}] \
                     [expr {min($core_ux, $cx + $half)}] [expr {min($core_uy, $cy + $half)}]]
    puts [format "Window %s: (%.2f, %.2f) to (%.2f, %.2f) um, %s" $cluster {*}$window \
              [figures_text [area_figures {*}$window]]]
}
