# ============================================================================
# congestion_map.tcl    Gcell usage map of a fresh global route
# ============================================================================

source flow/load.tcl

read_db $::env(CONGESTION_DB)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set tech  [ord::get_db_tech]

# Fresh global route
# The router counts a routed net as done, so signal wires are dropped first,
# in this session only.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_global_routing_layer_adjustment M6 $over_macro_adjustment
global_route -verbose

# Map in tiles
# Each tile shows the usage of its horizontal and of its vertical layers,
# summed over its gcells, in percent of their capacity. Gcells of no
# capacity (under a macro's blockage) add nothing.
set tile     [expr {round($::env(CONGESTION_TILE) * $dbu)}]
set grid     [$block getGCellGrid]
set grid_x   [$grid getGridX]
set grid_y   [$grid getGridY]
set die      [$block getDieArea]
set columns  [expr {int(ceil(double([$die dx]) / $tile))}]
set rows     [expr {int(ceil(double([$die dy]) / $tile))}]
lassign [split $signal_layers -] low_name high_name
set layers {}
for {set level [[$tech findLayer $low_name] getRoutingLevel]} \
    {$level <= [[$tech findLayer $high_name] getRoutingLevel]} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
}
set over  0
set cells 0
for {set row 0} {$row < [llength $grid_y]} {incr row} {
    set y [lindex $grid_y $row]
    for {set column 0} {$column < [llength $grid_x]} {incr column} {
        set x [lindex $grid_x $column]
        set key [expr {$x / $tile}],[expr {$y / $tile}]
        set full 0
        foreach layer $layers {
            set room [$grid getCapacity $layer $column $row]
            set used [$grid getUsage $layer $column $row]
            set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
            if {![info exists used_sum($direction,$key)]} {
                set used_sum($direction,$key) 0
                set room_sum($direction,$key) 0
            }
            set used_sum($direction,$key) [expr {$used_sum($direction,$key) + $used}]
            set room_sum($direction,$key) [expr {$room_sum($direction,$key) + $room}]
            if {$used > $room} {
                set full 1
            }
        }
        incr cells
        incr over $full
    }
}
foreach name [array names room_sum] {
    if {$room_sum($name) > 0} {
        set usage($name) [expr {100.0 * $used_sum($name) / $room_sum($name)}]
    }
}

foreach direction {h v} {
    puts ""
    puts [format "Usage of the %s layers in tiles of %.1f um, north at the top (percent of capacity)" \
              [expr {$direction eq "h" ? "horizontal" : "vertical"}] $::env(CONGESTION_TILE)]
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
        set line [format "%6.1f " [expr {double($row * $tile) / $dbu}]]
        for {set column 0} {$column < $columns} {incr column} {
            if {[info exists usage($direction,$column,$row)]} {
                append line [format "%4.0f" $usage($direction,$column,$row)]
            } else {
                append line "   ."
            }
        }
        puts $line
    }
    set line "       "
    for {set column 0} {$column < $columns} {incr column} {
        append line [format "%4.0f" [expr {double($column * $tile) / $dbu}]]
    }
    puts $line
}
puts [format "Gcells with a layer over capacity: %d of %d (%.2f%%)" $over $cells [expr {100.0 * $over / $cells}]]
