# ============================================================================
# macro_hold_paths.tcl    Hold paths into macro inputs, one corner
# ============================================================================

# One corner a run: several in one session time the cells wrongly.
set lib_corners [expr {[info exists ::env(MACRO_HOLD_CORNER)] ? $::env(MACRO_HOLD_CORNER) : "fast"}]
source flow/load.tcl

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

if {[llength $lib_corners] != 1} {
    fail "one corner a run, not $lib_corners"
}
if {![info exists ::env(MACRO_HOLD_DB)] || ![file isfile $::env(MACRO_HOLD_DB)]} {
    fail "no database for MACRO_HOLD_DB ([expr {[info exists ::env(MACRO_HOLD_DB)] ? $::env(MACRO_HOLD_DB) : "unset"}])"
}
set spef [expr {[info exists ::env(MACRO_HOLD_SPEF)] ? $::env(MACRO_HOLD_SPEF) : ""}]
if {$spef ne "" && ![file isfile $spef]} {
    fail "no parasitics file $spef"
}
set tags [expr {[info exists ::env(MACRO_HOLD_TAGS)] ? $::env(MACRO_HOLD_TAGS) : "R1A R1B"}]

# ----------------------------------------------------------------------------
# Layout, constraints and parasitics
# ----------------------------------------------------------------------------

read_db $::env(MACRO_HOLD_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

set block      [ord::get_db_block]
set time_unit  [sta::time_sta_ui 1.0]
set hold_masters [lmap cell $hold_cells {regsub {_ASAP7.*} $cell {}}]

proc is_delay_cell {master} {
    expr {[regsub {_ASAP7.*} $master {}] in $::hold_masters}
}

proc macro_of {tag} {
    foreach inst [$::block getInsts] {
        if {[regexp "\\.$tag\\.u_macro\$" [$inst getName]]} {
            return $inst
        }
    }
    fail "no macro $tag in $::env(MACRO_HOLD_DB)"
}

proc pin_group {pin} {
    regsub {\[.*} $pin {}
}

proc macro_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [pin_group [[$iterm getMTerm] getName]] in {ce_in we_in addr_in wd_in}
            && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# ----------------------------------------------------------------------------
# Delay cells taken out
# ----------------------------------------------------------------------------

# With MACRO_HOLD_UNPAD set, the delay cells in front of each macro input
# are taken out of the netlist in memory, so that the paths read as hold
# repair found them. Slack less the cells' delay reads several ps low, since
# each cell also takes the pin's wire off the gate before it. The joined
# nets have no extraction, so this runs on placement's estimates only.
set unpadded_cells 0
if {[info exists ::env(MACRO_HOLD_UNPAD)] && $::env(MACRO_HOLD_UNPAD)} {
    if {$spef ne ""} {
        fail "MACRO_HOLD_UNPAD needs placement estimates, not $spef"
    }
    foreach tag $tags {
        foreach iterm [macro_inputs [macro_of $tag]] {
            while {1} {
                set net    [$iterm getNet]
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![is_delay_cell [[[$driver getInst] getMaster] getName]]} {
                    break
                }
                set cell [$driver getInst]
                set input [$cell findITerm A]
                set input_net [$input getNet]
                if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
                    fail "delay cell [$cell getName] drives more than one macro pin"
                }
                $input disconnect
                $iterm disconnect
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $net
                $iterm connect $input_net
                incr unpadded_cells
            }
        }
    }
}

# A tree stage database has no extraction of its own, so it is timed on
# placement's estimates, as the tree stage repaired it.
if {$spef eq ""} {
    estimate_parasitics -placement
    set parasitics "placement estimates"
} else {
    read_spef $spef
    set parasitics $spef
}

# Early arrival of the rising clock edge at a launching clock pin
proc early_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        fail "no rising clock arrival at [get_full_name $pin]"
    }
    return $early
}

# Master of the cell that drives a clock pin's net
proc clock_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return -
    }
    foreach driver [get_pins -quiet -of_objects $net] {
        if {[get_property $driver direction] eq "output"} {
            return [regsub {_ASAP7.*} [get_property [get_cells -of_objects $driver] ref_name] {}]
        }
    }
    return -
}

# ----------------------------------------------------------------------------
# Worst hold path to every input pin of each macro
# ----------------------------------------------------------------------------

set columns {tag pin group start master leaf launch capture lead crpr hold uncertainty \
             clock_to_q cells delay_cells delay wire arrival slack unpadded}
set rows {}
foreach tag $tags {
    set inst  [macro_of $tag]
    set macro [string map {\\ ""} [$inst getName]]
    set macro_clock [get_pins $macro/clk]
    set clock_buffer [clock_driver $macro_clock]

    set inputs [lmap iterm [macro_inputs $inst] {[$iterm getMTerm] getName}]
    if {![llength $inputs]} {
        fail "macro $macro has no connected input pin"
    }

    foreach name $inputs {
        set pin [get_pins [string map {[ \\[ ] \\]} $macro/$name]]
        set end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
        if {$end eq ""} {
            fail "no hold path to $macro/$name"
        }
        set path  [$end path]
        set start [[$path start_path] pin]
        if {[$start is_top_level_port]} {
            fail "hold path to $macro/$name starts at port [get_full_name $start]"
        }
        set pins [$path pins]
        set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
        set launch    [early_arrival $clock_pin]
        set start_cell [get_cells -of_objects $start]

        set capture   [expr {[$end target_clk_arrival] * $time_unit}]
        set crpr      [expr {[$end crpr] * $time_unit}]
        set hold      [expr {[$end margin] * $time_unit}]
        set required  [expr {[$end data_required_time] * $time_unit}]
        set arrival   [expr {[$end data_arrival_time] * $time_unit}]
        set slack     [expr {[$end slack] * $time_unit}]

        # Arcs of the data path: within one cell or along a net
        set cells 0.0
        set delay 0.0
        set wire  0.0
        set delay_cells {}
        set points [get_property $end points]
        set first  [get_property [lindex $points 0] arrival]
        set previous ""
        foreach point $points {
            set point_pin  [get_property $point pin]
            set at         [get_property $point arrival]
            set cell       [get_cells -of_objects $point_pin]
            set cell_name  [get_full_name $cell]
            if {$previous ne ""} {
                lassign $previous previous_cell previous_at
                set step [expr {$at - $previous_at}]
                if {$cell_name ne $previous_cell} {
                    set wire [expr {$wire + $step}]
                } elseif {[is_delay_cell [get_property $cell ref_name]]} {
                    set delay [expr {$delay + $step}]
                    lappend delay_cells $cell_name
                } else {
                    set cells [expr {$cells + $step}]
                }
            }
            set previous [list $cell_name $at]
        }

        lappend rows [dict create tag $tag pin $name group [pin_group $name] start [get_full_name $start_cell] \
            master [regsub {_ASAP7.*} [get_property $start_cell ref_name] {}] \
            leaf [clock_driver $clock_pin] \
            launch $launch capture $capture lead [expr {$launch - $capture}] crpr $crpr hold $hold \
            uncertainty [expr {$required - $capture - $crpr - $hold}] \
            clock_to_q [expr {$first - $launch}] cells $cells delay_cells $delay_cells delay $delay \
            wire $wire arrival $arrival slack $slack unpadded [expr {$slack - $delay}] \
            clock_buffer $clock_buffer]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Hold paths into macro inputs of $::env(MACRO_HOLD_DB) at the $lib_corners corner, parasitics from $parasitics"
if {$unpadded_cells} {
    puts "$unpadded_cells delay cells before the macro inputs were taken out before timing."
}
puts "Launch is the early clock arrival at the launching flop, capture the late arrival at the macro's clock"
puts "pin, lead launch less capture (positive where the macro is clocked first), and unpadded the slack"
puts "less the delay of the delay cells on the path."
puts "Cells are the other cells of the data path after the flop, wire the net arcs, all in ps."
puts ""

proc mean {values} {
    if {![llength $values]} {
        return -
    }
    format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc least {values} {
    if {![llength $values]} {
        return -
    }
    format %.1f [tcl::mathfunc::min {*}$values]
}

set row "%-4s %-8s %5s %6s %6s %7s %7s %6s %6s %6s %6s %6s %6s %6s %6s %8s %6s"
puts [format $row tag group pins padded cells launch capture lead lead_lo crpr clk_q logic wire delay slack unpadded pad_lo]
foreach tag $tags {
    foreach group {all ce_in we_in addr_in wd_in} {
        set selected {}
        foreach entry $rows {
            if {[dict get $entry tag] eq $tag && ($group eq "all" || [dict get $entry group] eq $group)} {
                lappend selected $entry
            }
        }
        if {![llength $selected]} {
            continue
        }
        set distinct {}
        set padded 0
        foreach entry $selected {
            if {[llength [dict get $entry delay_cells]]} {
                incr padded
            }
            foreach cell [dict get $entry delay_cells] {
                dict set distinct $cell 1
            }
        }
        set values {}
        foreach key {launch capture lead crpr clock_to_q cells wire delay slack unpadded} {
            dict set values $key [lmap entry $selected {dict get $entry $key}]
        }
        puts [format $row $tag $group [llength $selected] $padded [dict size $distinct] \
                  [mean [dict get $values launch]] [mean [dict get $values capture]] \
                  [mean [dict get $values lead]] [least [dict get $values lead]] \
                  [mean [dict get $values crpr]] [mean [dict get $values clock_to_q]] \
                  [mean [dict get $values cells]] [mean [dict get $values wire]] \
                  [mean [dict get $values delay]] [mean [dict get $values slack]] \
                  [mean [dict get $values unpadded]] [least [dict get $values unpadded]]]
        if {$group eq "all"} {
            set entry [lindex $selected 0]
            lappend figures "FIGURE macro_hold_${tag}_pins [llength $selected]"
            lappend figures "FIGURE macro_hold_${tag}_padded_pins $padded"
            lappend figures "FIGURE macro_hold_${tag}_delay_cells [dict size $distinct]"
            lappend figures [format "FIGURE macro_hold_%s_capture_ps %.1f" $tag [dict get $entry capture]]
            lappend figures "FIGURE macro_hold_${tag}_clock_buffer [dict get $entry clock_buffer]"
            lappend figures [format "FIGURE macro_hold_%s_hold_ps %.1f" $tag [dict get $entry hold]]
            lappend figures [format "FIGURE macro_hold_%s_uncertainty_ps %.1f" $tag [dict get $entry uncertainty]]
            lappend figures "FIGURE macro_hold_${tag}_launch_mean_ps [mean [dict get $values launch]]"
            lappend figures "FIGURE macro_hold_${tag}_lead_mean_ps [mean [dict get $values lead]]"
            lappend figures "FIGURE macro_hold_${tag}_unpadded_mean_ps [mean [dict get $values unpadded]]"
            foreach margin {9 10} {
                set below 0
                foreach value [dict get $values unpadded] {
                    if {$value < $margin} {
                        incr below
                    }
                }
                lappend figures "FIGURE macro_hold_${tag}_unpadded_below_${margin}ps $below"
            }
        }
    }
}
puts ""

# Launching flops by the cell that drives their clock pin
puts [format "%-4s %-10s %5s %7s %6s" tag leaf pins launch lead]
foreach tag $tags {
    set leaves {}
    foreach entry $rows {
        if {[dict get $entry tag] eq $tag} {
            dict lappend leaves [dict get $entry leaf] $entry
        }
    }
    dict for {leaf entries} $leaves {
        puts [format "%-4s %-10s %5d %7s %6s" $tag $leaf [llength $entries] \
                  [mean [lmap entry $entries {dict get $entry launch}]] \
                  [mean [lmap entry $entries {dict get $entry lead}]]]
    }
}
puts ""

foreach line $figures {
    puts $line
}
puts ""

# One line per pin
puts "PIN [join $columns \t]"
foreach entry $rows {
    set fields {}
    foreach key $columns {
        set value [dict get $entry $key]
        if {$key eq "delay_cells"} {
            set value [llength $value]
        } elseif {[string is double -strict $value] && $key ni {pin}} {
            set value [format %.2f $value]
        }
        lappend fields $value
    }
    puts "PIN [join $fields \t]"
}
puts "PASS: [llength $rows] macro input pins timed"
