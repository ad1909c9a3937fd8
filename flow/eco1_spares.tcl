# ============================================================================
# eco1_spares.tcl    Spare cell clusters of change 1, inputs tied low
# ============================================================================

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# A cluster's centre is the middle of the spare_window square holding the
# most registers that match its patterns, moved by the offset in um. The
# wide data stores are left out, so that ctrl, ring and fill follow the
# control and address logic.
# An implementation's settings may give a table of their own.
#   name  registers               left out                                              dx     dy
if {![info exists spare_clusters]} {
set spare_clusters {
    ctrl  {u_ctrl.* u_status.*}   {u_ctrl.phase_table* u_ctrl.twiddle_stage*}          0.0    0.0
    play  {u_play.*}              {}                                                   0.0    0.0
    ring  {u_ring.*}              {u_ring.map* u_ring.held* u_ring.*wr_data_q*}       -8.64  -4.32
    tap   {u_tap.* u_weight.*}    {}                                                   0.0    0.0
    fill  {u_fill.*}              {u_fill.entry_data* u_fill.wr_data*}                 0.0    0.0
}
}
# The ring's densest square lies on an M4 and M7 peak over the address
# registers, so its cluster stands a little south-west of it.

# ASAP7 has no 2:1 multiplexer cell, so AO22x1 with a spare inverter on its
# select stands in. The flops are the placed netlist's scan flop, so that a
# metal fix can also stitch them into a chain.
#   kind   master                 ctrl  play  ring  tap   fill
set spare_kinds {
    inv    INVx1_ASAP7_75t_L      4     4     4     4     4
    nand2  NAND2x1_ASAP7_75t_L    3     3     3     3     3
    nor2   NOR2x1_ASAP7_75t_L     3     3     3     3     3
    aoi21  AOI21x1_ASAP7_75t_L    2     2     2     2     2
    oai21  OAI21x1_ASAP7_75t_L    2     2     2     2     2
    xor2   XOR2x2_ASAP7_75t_L     1     1     1     1     1
    xnor2  XNOR2x2_ASAP7_75t_L    1     1     1     1     1
    mux2   AO22x1_ASAP7_75t_L     2     2     2     2     2
    buf    BUFx2_ASAP7_75t_L      2     2     2     2     2
    flop   SDFHx1_ASAP7_75t_L     4     4     2     2     2
}

set spare_tie          TIELOx1_ASAP7_75t_L
set spare_tie_pins     12

# Sizes in um
set spare_window       20.0
set spare_bin          2.16
set spare_search       25.0
set spare_reach        20.0
set spare_gcells       5.0

# Nets of more pins than this (clocks, resets, scan_en) are not followed
# when logic is assigned to a module.
set spare_trace_pins   16
set spare_trace_depth  3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Spare flops are clocked by the leaf net of the nearest core_clk register,
# gated or not, so that they are timed like every register, their clock
# stub is short, and a metal fix reconnects only D and QN.
proc nearest_leaf {x y} {
    global spare_leaves
    if {![info exists spare_leaves]} {
        set spare_leaves {}
        foreach inst [[ord::get_db_block] getInsts] {
            set clock [$inst findITerm CLK]
            if {![string match SDF* [[$inst getMaster] getName]] || [$clock getNet] eq "NULL" ||
                ![string match clknet_leaf_* [[$clock getNet] getName]] ||
                [string match *ctrl_clk [[$clock getNet] getName]] || [string match u_ctrl* [$inst getName]]} {
                continue
            }
            lappend spare_leaves [list {*}[$inst getLocation] [$clock getNet]]
        }
    }
    set best ""
    foreach leaf $spare_leaves {
        lassign $leaf lx ly net
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Mode place creates the cells, FIRM, in free sites nearest each centre,
# ties every input to a TIELO of the cluster and keeps the gates and ties
# with set_dont_touch. The caller's global_connect joins VDD and VSS by the
# rules stored with the floorplan. Mode plan only reports. Both return the
# centres in um.
# Centres of the gates up to depth gates ahead of the D pins of a
# cluster's registers, registers and clock cells left out
proc cone_points {cluster depth} {
    global spare_clusters
    set block [ord::get_db_block]
    set patterns {}
    foreach {name registers left_out dx dy} $spare_clusters {
        if {$name eq $cluster} {
            set patterns $registers
        }
    }
    set front {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]] && [$inst findITerm D] ne "NULL"} {
                lappend front [[$inst findITerm D] getNet]
                break
            }
        }
    }
    set seen [dict create]
    set points {}
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $front {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![$iterm isOutputSignal] || [dict exists $seen [$inst getName]] ||
                    [$inst findITerm CLK] ne "NULL" || [string match ICG* $master] || [string match TIE* $master]} {
                    continue
                }
                dict set seen [$inst getName] 1
                set box [$inst getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set front $next
    }
    if {![llength $points]} {
        error "No logic ahead of the registers of spare cluster $cluster"
    }
    return $points
}

proc place_spare_cells {{mode place}} {
    global spare_clusters spare_kinds spare_tie spare_tie_pins spare_window spare_bin \
        spare_search spare_reach spare_gcells spare_trace_pins spare_trace_depth \
        fill_cells tap_cell signal_layers
    if {$mode ni {place plan}} {
        error "place_spare_cells: mode $mode is neither place nor plan"
    }

    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set tech  [ord::get_db_tech]

    set names {}
    foreach {name patterns left_out dx dy} $spare_clusters {
        lappend names $name
    }
    set kinds {}
    foreach row [split [string trim $spare_kinds] \n] {
        set counts [lrange $row 2 end]
        if {[llength $counts] != [llength $names]} {
            error "Spare kind [lindex $row 0] has [llength $counts] counts for [llength $names] clusters"
        }
        set master [$db findMaster [lindex $row 1]]
        if {$master eq "NULL"} {
            error "No master [lindex $row 1]"
        }
        lappend kinds [list [lindex $row 0] $master $counts]
    }
    set tie_master [$db findMaster $spare_tie]
    if {$tie_master eq "NULL"} {
        error "No master $spare_tie"
    }

    # Registers of each cluster
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        foreach {cluster patterns left_out dx dy} $spare_clusters {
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
                set box [$inst getBBox]
                lappend points($cluster) [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                              [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }

    # A cluster named in spare_cone_depth follows the logic ahead of its
    # registers' D pins, to that many gates back, in place of the registers.
    global spare_cone_depth
    if {[info exists spare_cone_depth]} {
        dict for {cluster depth} $spare_cone_depth {
            set points($cluster) [cone_points $cluster $depth]
        }
    }

    # Routing layers and gcells
    lassign [split $signal_layers -] low_name high_name
    set low  [[$tech findLayer $low_name] getRoutingLevel]
    set high [[$tech findLayer $high_name] getRoutingLevel]
    set layers {}
    for {set level $low} {$level <= $high} {incr level} {
        lappend layers [$tech findRoutingLayer $level]
    }
    set grid [$block getGCellGrid]

    set physical [concat $fill_cells [list $tap_cell]]
    set planned {}
    set centres [dict create]
    set module_of [dict create]

    set column -1
    foreach {cluster patterns left_out dx dy} $spare_clusters {
        incr column
        if {![info exists points($cluster)]} {
            error "No register matches spare cluster $cluster"
        }

        # Densest square of registers
        set step [expr {round($spare_bin * $dbu)}]
        set half [expr {int($spare_window / $spare_bin / 2)}]
        set bins [dict create]
        foreach point $points($cluster) {
            lassign $point x y
            dict incr bins "[expr {$x / $step}] [expr {$y / $step}]"
        }
        set best -1
        foreach key [lsort -dictionary [dict keys $bins]] {
            lassign $key i j
            set count 0
            dict for {other n} $bins {
                lassign $other oi oj
                if {abs($oi - $i) <= $half && abs($oj - $j) <= $half} {
                    incr count $n
                }
            }
            if {$count > $best} {
                set best $count
                set densest $key
            }
        }
        lassign $densest i j
        set cx [expr {round(($i + 0.5) * $step + $dx * $dbu)}]
        set cy [expr {round(($j + 0.5) * $step + $dy * $dbu)}]
        dict set centres $cluster [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
        if {[info exists spare_cone_depth] && [dict exists $spare_cone_depth $cluster]} {
            set near 0
            foreach point $points($cluster) {
                lassign $point x y
                if {hypot($x - $cx, $y - $cy) <= $spare_reach * $dbu} {
                    incr near
                }
            }
            puts [format "Spare cluster %s: %d of the %d gates ahead of its registers lie within %.0f um of its centre" \
                      $cluster $near [llength $points($cluster)] $spare_reach]
        }

        # Free sites in the search square. Fill counts as free; cells,
        # blockages and cells planned for earlier clusters do not.
        set reach  [expr {round($spare_search * $dbu)}]
        set box_lx [expr {$cx - $reach}]
        set box_ly [expr {$cy - $reach}]
        set box_ux [expr {$cx + $reach}]
        set box_uy [expr {$cy + $reach}]
        set rows {}
        set row_height 0
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            if {[$rbox xMax] <= $box_lx || [$rbox xMin] >= $box_ux ||
                [$rbox yMax] <= $box_ly || [$rbox yMin] >= $box_uy} {
                continue
            }
            lassign [$row getOrigin] x0 y0
            lappend rows [list $x0 $y0 [$row getSpacing] [$row getSiteCount] [$row getOrient]]
            set row_height [expr {[$rbox yMax] - [$rbox yMin]}]
        }
        if {![llength $rows]} {
            error "No rows within $spare_search um of spare cluster $cluster"
        }
        set obstacles $planned
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] in $fill_cells || ![$inst isPlaced]} {
                continue
            }
            set ibox [$inst getBBox]
            if {[$ibox xMax] <= $box_lx || [$ibox xMin] >= $box_ux ||
                [$ibox yMax] <= $box_ly || [$ibox yMin] >= $box_uy} {
                continue
            }
            lappend obstacles [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]
        }
        foreach blockage [$block getBlockages] {
            set bbox [$blockage getBBox]
            lappend obstacles [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        }
        set gaps {}
        foreach row $rows {
            lassign $row x0 y0 pitch sites orient
            set taken {}
            foreach obstacle $obstacles {
                lassign $obstacle lx ly ux uy
                if {$uy <= $y0 || $ly >= $y0 + $row_height || $ux <= $x0 || $lx >= $x0 + $sites * $pitch} {
                    continue
                }
                lappend taken [list [expr {int(floor(double($lx - $x0) / $pitch))}] \
                                    [expr {int(ceil(double($ux - $x0) / $pitch))}]]
            }
            set first [expr {max(0, int(ceil(double($box_lx - $x0) / $pitch)))}]
            set last  [expr {min($sites, int(floor(double($box_ux - $x0) / $pitch)))}]
            set at $first
            foreach span [lsort -integer -index 0 $taken] {
                lassign $span start end
                set start [expr {min(max($start, $first), $last)}]
                if {$start > $at} {
                    lappend gaps [list $x0 $y0 $pitch $orient $at $start]
                }
                set at [expr {max($at, min($end, $last))}]
            }
            if {$at < $last} {
                lappend gaps [list $x0 $y0 $pitch $orient $at $last]
            }
        }

        # Cells nearest the centre, widest first, ties last
        set cells {}
        set pins 0
        foreach kind $kinds {
            lassign $kind name master counts
            set count [lindex $counts $column]
            for {set n 0} {$n < $count} {incr n} {
                lappend cells [list $name $master $n]
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                    incr pins $count
                }
            }
        }
        set cells [lsort -command {apply {{a b} {
            expr {[[lindex $b 1] getWidth] - [[lindex $a 1] getWidth]}
        }}} $cells]
        set ties {}
        for {set n 0} {$n < int(ceil(double($pins) / $spare_tie_pins))} {incr n} {
            lappend ties [list tielo $tie_master $n]
        }

        set placed {}
        set farthest 0
        foreach cell [concat $cells $ties] {
            lassign $cell kind master n
            set width [[lindex $cell 1] getWidth]
            set best_gap  -1
            set best_cost {}
            set index 0
            foreach gap $gaps {
                lassign $gap x0 y0 pitch orient start end
                set span [expr {int(ceil(double($width) / $pitch))}]
                if {$end - $start >= $span} {
                    set site [expr {round(double($cx - $width / 2 - $x0) / $pitch)}]
                    set site [expr {min(max($site, $start), $end - $span)}]
                    set cost [expr {abs($x0 + $site * $pitch + $width / 2 - $cx) + abs($y0 + $row_height / 2 - $cy)}]
                    if {$best_gap < 0 || $cost < $best_cost} {
                        set best_gap  $index
                        set best_cost $cost
                        set best_site $site
                    }
                }
                incr index
            }
            if {$best_gap < 0} {
                error "No free sites for spare $kind within $spare_search um of cluster $cluster"
            }
            lassign [lindex $gaps $best_gap] x0 y0 pitch orient start end
            set span [expr {int(ceil(double($width) / $pitch))}]
            set pieces {}
            if {$best_site > $start} {
                lappend pieces [list $x0 $y0 $pitch $orient $start $best_site]
            }
            if {$best_site + $span < $end} {
                lappend pieces [list $x0 $y0 $pitch $orient [expr {$best_site + $span}] $end]
            }
            set gaps [lreplace $gaps $best_gap $best_gap {*}$pieces]
            set x [expr {$x0 + $best_site * $pitch}]
            lappend placed [list $kind $master $n $x $y0 $orient]
            lappend planned [list $x $y0 [expr {$x + $width}] [expr {$y0 + $row_height}]]
            set farthest [expr {max($farthest, hypot($x + $width / 2 - $cx, $y0 + $row_height / 2 - $cy))}]
        }

        # Cells and ties
        if {$mode eq "place"} {
            set tie_loads {}
            set tie_places {}
            foreach cell $placed {
                lassign $cell kind master n x y orient
                set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$n]
                if {$inst eq "NULL"} {
                    error "Spare spare_${cluster}_${kind}_$n exists already"
                }
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                if {$kind eq "tielo"} {
                    set net [odb::dbNet_create $block spare_${cluster}_low_$n]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isOutputSignal]} {
                            $iterm connect $net
                        }
                    }
                    lappend tie_places [list $net [expr {$x + [$master getWidth] / 2}] $y]
                    lappend tie_loads 0
                }
            }
            foreach cell $placed {
                lassign $cell kind master n x y orient
                if {$kind eq "tielo"} {
                    continue
                }
                set inst [$block findInst spare_${cluster}_${kind}_$n]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                        continue
                    }
                    if {[$mterm getName] eq "CLK"} {
                        $iterm connect [nearest_leaf $x $y]
                        continue
                    }
                    set nearest -1
                    set index 0
                    set middle [expr {$x + [$master getWidth] / 2}]
                    foreach tie $tie_places {
                        lassign $tie net tx ty
                        set distance [expr {abs($tx - $middle) + abs($ty - $y)}]
                        if {[lindex $tie_loads $index] < $spare_tie_pins &&
                            ($nearest < 0 || $distance < $nearest_distance)} {
                            set nearest $index
                            set nearest_distance $distance
                        }
                        incr index
                    }
                    $iterm connect [lindex $tie_places $nearest 0]
                    lset tie_loads $nearest [expr {[lindex $tie_loads $nearest] + 1}]
                }
            }

            # Later repairs may resize or remove cells placed by hand, so
            # the gates and ties are kept with dont_touch. Flops never are.
            foreach cell $placed {
                lassign $cell kind master n
                if {$kind ne "flop"} {
                    set_dont_touch [get_cells spare_${cluster}_${kind}_$n]
                }
            }
        }

        # Logic within reach, by module. A cell without a module in its name
        # takes the module of the nearest named register or gate, up to
        # spare_trace_depth nets away.
        set radius [expr {$spare_reach * $dbu}]
        set logic [dict create]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set name   [$inst getName]
            if {[$master isBlock] || [$master getName] in $physical ||
                [string match TIE* [$master getName]] || [string match spare_* $name]} {
                continue
            }
            set ibox [$inst getBBox]
            if {hypot(([$ibox xMin] + [$ibox xMax]) / 2 - $cx, ([$ibox yMin] + [$ibox yMax]) / 2 - $cy) > $radius} {
                continue
            }
            if {![dict exists $module_of $name]} {
                set module other
                if {[regexp {^(u_[a-z_]+)\.} $name -> found]} {
                    set module $found
                } elseif {[string match clkbuf* $name] || [string match ICG* [$master getName]]} {
                    set module clock
                } else {
                    set frontier [list $inst]
                    set seen [dict create $name 1]
                    for {set depth 0} {$depth < $spare_trace_depth && $module eq "other"} {incr depth} {
                        set found_modules [dict create]
                        set next {}
                        foreach cell $frontier {
                            foreach iterm [$cell getITerms] {
                                set net [$iterm getNet]
                                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" ||
                                    [llength [$net getITerms]] > $spare_trace_pins} {
                                    continue
                                }
                                foreach other [$net getITerms] {
                                    set neighbour [$other getInst]
                                    set other_name [$neighbour getName]
                                    if {[dict exists $seen $other_name]} {
                                        continue
                                    }
                                    dict set seen $other_name 1
                                    if {[regexp {^(u_[a-z_]+)\.} $other_name -> found]} {
                                        dict incr found_modules $found
                                    } else {
                                        lappend next $neighbour
                                    }
                                }
                            }
                        }
                        if {[dict size $found_modules]} {
                            set module [lindex [lsort -stride 2 -index 1 -integer -decreasing \
                                                    [lsort -stride 2 -index 0 $found_modules]] 0]
                        }
                        set frontier $next
                    }
                }
                dict set module_of $name $module
            }
            dict incr logic [dict get $module_of $name]
        }

        # Gcells around the centre
        set usage_text "no global route in this session"
        if {$grid ne "NULL"} {
            set near [expr {round($spare_gcells * $dbu)}]
            set columns {}
            set index 0
            foreach x [$grid getGridX] {
                if {$x >= $cx - $near && $x <= $cx + $near} {
                    lappend columns $index
                }
                incr index
            }
            set grid_rows {}
            set index 0
            foreach y [$grid getGridY] {
                if {$y >= $cy - $near && $y <= $cy + $near} {
                    lappend grid_rows $index
                }
                incr index
            }
            set parts {}
            set full 0
            set total_capacity 0
            foreach layer $layers {
                set usage 0.0
                set capacity 0.0
                set layer_full 0
                foreach i $columns {
                    foreach j $grid_rows {
                        set used [$grid getUsage $layer $i $j]
                        set room [$grid getCapacity $layer $i $j]
                        set usage    [expr {$usage + $used}]
                        set capacity [expr {$capacity + $room}]
                        if {$room > 0 && $used >= $room} {
                            incr layer_full
                        }
                    }
                }
                set total_capacity [expr {$total_capacity + $capacity}]
                incr full $layer_full
                set part [format "%s %.0f%%" [$layer getName] \
                              [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]]
                if {$layer_full} {
                    append part " ($layer_full full)"
                }
                lappend parts $part
            }
            if {$total_capacity > 0} {
                set usage_text [format "%d gcells within %.0f um: %s" \
                                    [expr {[llength $columns] * [llength $grid_rows]}] $spare_gcells \
                                    [join $parts ", "]]
            }
        }

        set kind_text {}
        foreach kind [concat [lmap kind $kinds {lindex $kind 0}] tielo] {
            set count [llength [lsearch -all -index 0 $placed $kind]]
            if {$count} {
                lappend kind_text "$kind $count"
            }
        }
        set logic_text {}
        foreach {module count} [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $logic]] {
            lappend logic_text "$module $count"
        }
        puts [format "Spare cluster %s (%s): centre (%.2f, %.2f) um, %d cells up to %.1f um from it (%s); logic within %.0f um: %s; %s" \
                  $cluster $mode [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [llength $placed] \
                  [expr {$farthest / $dbu}] [join $kind_text ", "] $spare_reach [join $logic_text ", "] $usage_text]
    }
    return $centres
}
