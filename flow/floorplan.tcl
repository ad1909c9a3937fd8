# ============================================================================
# floorplan.tcl    Outline, macros, taps, pins, power grid and scan swap
# ============================================================================

source flow/load.tcl

read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The frozen outline of the settings. The synthesized area is reported
# against it, since section 12.1 of the specification derives the outline
# from the frozen RTL at target_util.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
          $cell_area $macro_area $core_width $core_height \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $core_margin}]
set die_uy  [expr {$core_uy + $core_margin}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Each macro is found by the tag in its instance name.
set macro_tags {WB0 WB1 TW R0A R0B R1A R1B R2A R2B}
foreach tag $macro_tags {
    set found($tag) {}
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set tags {}
    foreach tag $macro_tags {
        if {[string match -nocase "*$tag*" [$inst getName]]} {
            lappend tags $tag
            lappend found($tag) $inst
        }
    }
    if {[llength $tags] != 1} {
        error "Macro [$inst getName] matches tags {$tags}, not exactly one"
    }
}
foreach tag $macro_tags {
    if {[llength $found($tag)] != 1} {
        error "Tag $tag names [llength $found($tag)] macros, not one"
    }
    set macro($tag) $found($tag)
}

set ring_width  [expr {double([[$macro(R0A) getMaster] getWidth]) / $dbu}]
set ring_height [expr {double([[$macro(R0A) getMaster] getHeight]) / $dbu}]
set tw_width    [expr {double([[$macro(TW) getMaster] getWidth]) / $dbu}]

# Columns of two stand flush with the north edge. The core's height and the
# macros' 84 um are whole M4 pitches, so every macro pin stays on track.
# The lowest pin of an upper macro is too near the macro below for the
# router if the two abut, so they stand macro_column_gap apart, which is
# nine M4 pitches. R1B and R2B stand ring_channel below R1A and R2A instead.
set upper_y [expr {$core_uy - $ring_height}]
set lower_y [expr {$upper_y - $ring_height - $macro_column_gap}]
set wall_y  [expr {$upper_y - $ring_height - $ring_channel}]

set wb_x [expr {$core_lx + $wb_column_x}]
set r0_x [expr {$core_lx + $r0_column_x}]
set r2_x [expr {0.054 * round(($core_ux - $r2_column_east - $ring_width) / 0.054)}]
set r1_x [expr {$r2_x - $ring_width}]
set tw_x [expr {0.054 * round((($r0_x + $ring_width + $r1_x) / 2.0 - $tw_width / 2.0) / 0.054)}]

# R0 has its pins on the west edge, MY on the east edge.
set placement [list \
    WB0 $wb_x $upper_y R0 \
    WB1 $wb_x $lower_y R0 \
    R0A $r0_x $upper_y MY \
    R0B $r0_x $lower_y MY \
    TW  $tw_x $upper_y R0 \
    R1A $r1_x $upper_y R0 \
    R1B $r1_x $wall_y  R0 \
    R2A $r2_x $upper_y MY \
    R2B $r2_x $wall_y  MY]
foreach {tag x y orientation} $placement {
    place_macro -macro_name [$macro($tag) getName] -location [list $x $y] \
        -orientation $orientation -exact
    $macro($tag) setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# The channel between the A and B macros of R1 and R2 is kept for wires.
# With cells in it, its mouth at R1's pin edge took their wires as well as
# those through the channel, and went over capacity (run 52). The rows
# across it are cut before the taps, so that their pieces get end caps.
set channel_lx [expr {[[$macro(R1B) getBBox] xMin] - round($macro_halo * $dbu)}]
set channel_ux [expr {[[$macro(R2B) getBBox] xMax] + round($macro_halo * $dbu)}]
set channel_ly [[$macro(R1B) getBBox] yMax]
set channel_uy [[$macro(R1A) getBBox] yMin]
set channel_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $channel_ly || [$box yMin] >= $channel_uy ||
        [$box xMax] <= $channel_lx || [$box xMin] >= $channel_ux} {
        continue
    }
    set name    [$row getName]
    set site_db [$row getSite]
    set pitch   [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set orient  [$row getOrient]
    set sites   [$row getSiteCount]
    odb::dbRow_destroy $row
    set west_sites [expr {($channel_lx - $origin_x) / $pitch}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site_db $origin_x $origin_y $orient HORIZONTAL $west_sites $pitch
    }
    set east_x     [expr {$origin_x + $pitch * int(ceil(double($channel_ux - $origin_x) / $pitch))}]
    set east_sites [expr {$sites - ($east_x - $origin_x) / $pitch}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site_db $east_x $origin_y $orient HORIZONTAL $east_sites $pitch
    }
    incr channel_rows
}
puts "Ring channel: $channel_rows rows cut"

# Row pieces narrower than tap_min_row would get no tap, so they are dropped.
# That blocks the gap between the weight banks and R0 and every other sliver.
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo \
    -row_min_width  $tap_min_row

# Beside R1's pin edge the placer keeps pin_side_keepout more free.
foreach tag {R1A R1B} {
    set box  [$macro($tag) getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set keepout [odb::dbBlockage_create [ord::get_db_block] \
                     [expr {[$box xMin] - $halo - round($pin_side_keepout * $dbu)}] [expr {[$box yMin] - $halo}] \
                     [expr {[$box xMin] - $halo}] [expr {[$box yMax] + $halo}]]
    $keepout setSoft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# The south pins stay below the central channel, between R0 and R1.
set south_lx [expr {round($r0_x + $ring_width + 4)}]
set south_ux [expr {round($r1_x - 4)}]

# Another implementation of a released design keeps its pins, from a table
# of their shapes (flow/pin_places.py).
if {$pin_places ne ""} {
    set table [open $pin_places]
    set placed 0
    while {[gets $table line] >= 0} {
        if {[string match #* $line]} {
            continue
        }
        lassign $line name layer x1 y1 x2 y2
        # A table from a wider die: east pins keep their heights at this
        # die's east edge, and south pins move by south_pin_shift.
        if {$pin_places_die ne ""} {
            if {abs($x2 - $pin_places_die) < 1e-6} {
                set x1 [expr {$x1 + $die_ux - $pin_places_die}]
                set x2 [expr {$x2 + $die_ux - $pin_places_die}]
            } elseif {abs($y1) < 1e-6} {
                set x1 [expr {$x1 + $south_pin_shift}]
                set x2 [expr {$x2 + $south_pin_shift}]
            }
        }
        place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        incr placed
    }
    close $table
    set signal_pins [llength [lmap bterm [$block getBTerms] {expr {[[$bterm getNet] isSpecial] ? [continue] : 1}}]]
    if {$placed != $signal_pins} {
        error "$pin_places places $placed pins of $signal_pins"
    }
} else {
    set_io_pin_constraint -region left:*  -pin_names [ports_like {tap_*}]
    set_io_pin_constraint -region right:* -pin_names [ports_like {trig_* ref_*}]
    set_io_pin_constraint -region bottom:$south_lx-$south_ux \
        -pin_names [ports_like {axil_* ctrl_clk core_rst_n ctrl_rst_n scan_*}]

    place_pin -pin_name core_clk -layer $pin_layer_v \
        -location [list [expr {0.048 * round($die_ux / 2 / 0.048) + 0.012}] 0] \
        -force_to_die_boundary

    place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

set stage floorplan
source flow/checks.tcl

write_db  $build_dir/floorplan/$design.odb
write_def $build_dir/floorplan/$design.def
