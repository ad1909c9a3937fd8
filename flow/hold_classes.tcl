# ============================================================================
# hold_classes.tcl    Hold delay cells by the endpoints they serve
# ============================================================================

set lib_corners {slow fast}
source flow/load.tcl

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach name {HOLD_DB HOLD_SPEF HOLD_TREE_DEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        fail "no file for $name ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}])"
    }
}

# ----------------------------------------------------------------------------
# Layout, constraints and parasitics
# ----------------------------------------------------------------------------

if {[file extension $::env(HOLD_DB)] eq ".def"} {
    read_def $::env(HOLD_DB)
} else {
    read_db $::env(HOLD_DB)
}
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# The kit has one set of rules, so the one file serves both corners.
foreach corner $lib_corners {
    read_spef -corner $corner $::env(HOLD_SPEF)
}

set block [ord::get_db_block]
set macro_tags {WB0 WB1 TW R0A R0B R1A R1B R2A R2B}
set hold_masters [lmap cell $hold_cells {regsub {_ASAP7.*} $cell {}}]

# ----------------------------------------------------------------------------
# Delay cells of the tree stage
# ----------------------------------------------------------------------------

# The tree stage's DEF lists its delay cells. A cell of the final layout
# counts as the tree stage's if it was a delay cell there under its name.
set tree_cells {}
set file [open $::env(HOLD_TREE_DEF)]
set inside 0
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(HB\dxp67)_} $line -> name master]} {
        dict set tree_cells [string map {\\ ""} $name] $master
    }
}
close $file
if {![dict size $tree_cells]} {
    fail "no delay cell in the tree stage's DEF $::env(HOLD_TREE_DEF)"
}

# ----------------------------------------------------------------------------
# Clock region of every register
# ----------------------------------------------------------------------------

# Each register takes the name of the root gate that it hangs below, or of
# its clock where no root gate stands between them.
proc mark_region {net region} {
    set front [list $net]
    while {[llength $front]} {
        set net   [lindex $front 0]
        set front [lrange $front 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]
                || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                if {[dict exists $::region [$inst getName]]} {
                    continue
                }
                dict set ::region [$inst getName] $region
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend front [$out getNet]
                    }
                }
            } elseif {![dict exists $::region [$inst getName]]} {
                dict set ::region [$inst getName] $region
            }
        }
    }
}

set region {}
foreach gate $root_gates {
    set inst [$block findInst $gate.u_icg]
    if {$inst eq "NULL"} {
        fail "root gate $gate.u_icg is missing"
    }
    dict set region [$inst getName] $gate
    mark_region [[$inst findITerm GCLK] getNet] $gate
}
foreach clock {core_clk ctrl_clk} {
    mark_region [[$block findBTerm $clock] getNet] $clock
}

# ----------------------------------------------------------------------------
# Endpoints of every delay cell
# ----------------------------------------------------------------------------

# A delay cell's endpoints are found forward through every cell without
# state, to the data pins of registers, latches, clock gates and macros, and
# to output ports.
proc endpoints_of {inst} {
    set found {}
    set seen {}
    set front {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend front [$iterm getNet]
        }
    }
    while {[llength $front]} {
        set net   [lindex $front 0]
        set front [lrange $front 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set found [$bterm getName] [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load   [$iterm getInst]
            set master [$load getMaster]
            set pin    [[$iterm getMTerm] getName]
            set name   [string map {\\ ""} "[$load getName]/$pin"]
            if {[$master isBlock]} {
                dict set found $name [list macro $load $pin]
            } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]} {
                dict set found $name [list state $load $pin]
            } else {
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend front [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Class of one endpoint. Macro inputs go by the macro's tag, the shift path
# by the scan pins and the lockup latches, output ports as ports, and the
# other data pins by the clock region of their register or clock gate.
proc endpoint_class {endpoint} {
    lassign $endpoint kind object pin
    switch $kind {
        port {
            return ports
        }
        macro {
            if {![regexp {\.([A-Z0-9]+)\.u_macro$} [$object getName] -> tag] || $tag ni $::macro_tags} {
                return ""
            }
            return $tag
        }
    }
    set master [[$object getMaster] getName]
    if {$pin in {SI SE} || [string match DLL* $master]} {
        return scan
    }
    if {$pin in {D ENA} && [dict exists $::region [$object getName]]} {
        return [dict get $::region [$object getName]]
    }
    return ""
}

set delay_cells {}
foreach inst [$block getInsts] {
    if {[regsub {_ASAP7.*} [[$inst getMaster] getName] {}] in $hold_masters} {
        lappend delay_cells $inst
    }
}
if {![llength $delay_cells]} {
    fail "no hold delay cell in $::env(HOLD_DB)"
}

set unclassed {}
set endpoint_class {}
set cell_endpoints {}
foreach inst $delay_cells {
    set endpoints [endpoints_of $inst]
    if {![dict size $endpoints]} {
        dict set unclassed [$inst getName] "no endpoint"
        continue
    }
    dict for {name endpoint} $endpoints {
        set class [endpoint_class $endpoint]
        if {$class eq ""} {
            dict set unclassed [$inst getName] "endpoint $name"
            continue
        }
        dict set endpoint_class $name $class
    }
    dict set cell_endpoints [string map {\\ ""} [$inst getName]] [dict keys $endpoints]
}

# ----------------------------------------------------------------------------
# Worst hold path to every endpoint at each corner
# ----------------------------------------------------------------------------

proc pin_object {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    if {[string first / $name] < 0} {
        set object [get_ports -quiet $pattern]
    } else {
        set object [get_pins -quiet $pattern]
    }
    if {[llength $object] != 1} {
        fail "endpoint $name not found by the timer"
    }
    return $object
}

# Early arrival of the clock's rising edge at a launching clock pin
proc early_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        fail "no rising clock arrival at [get_full_name $pin]"
    }
    return $early
}

set endpoint_pins {}
dict for {name class} $endpoint_class {
    lappend endpoint_pins [pin_object $name]
}
# A register endpoint whose worst path at either corner starts at an input
# port joins the ports. Such a path is launched at the port's arrival.
set time_unit [sta::time_sta_ui 1.0]
set launch_arrival {}
set timing {}
foreach corner $lib_corners {
    set ends [find_timing_paths -path_delay min -to $endpoint_pins -scenes $corner \
                  -group_path_count [llength $endpoint_pins] -endpoint_path_count 1]
    foreach end $ends {
        set name [get_full_name [get_property $end endpoint]]
        if {![dict exists $endpoint_class $name]} {
            continue
        }
        set path  [$end path]
        set start [[$path start_path] pin]
        if {[$start is_top_level_port]} {
            set launch [expr {[[$path start_path] arrival] * $time_unit}]
            if {[dict get $endpoint_class $name] ni [concat scan $macro_tags]} {
                dict set endpoint_class $name ports
            }
        } else {
            set pins [$path pins]
            set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
            set key "$corner [get_full_name $clock_pin]"
            if {![dict exists $launch_arrival $key]} {
                dict set launch_arrival $key [early_arrival $clock_pin $corner]
            }
            set launch [dict get $launch_arrival $key]
        }
        set capture [expr {[$end target_clk_arrival] * $time_unit}]
        set slack   [expr {[$end slack] * $time_unit}]

        # Delay of the delay cells along the path
        set padding 0.0
        set padded {}
        set previous ""
        foreach point [get_property $end points] {
            set pin     [get_property $point pin]
            set arrival [get_property $point arrival]
            set cell    [get_cells -of_objects $pin]
            set cell_name [get_full_name $cell]
            if {$previous ne "" && $cell_name eq [lindex $previous 0]
                && [regsub {_ASAP7.*} [get_property $cell ref_name] {}] in $hold_masters} {
                set padding [expr {$padding + $arrival - [lindex $previous 1]}]
                lappend padded $cell_name
            }
            set previous [list $cell_name $arrival]
        }

        dict set timing $corner $name [list [expr {$capture - $launch}] [expr {$padding - $slack}] $slack $padded]
    }
}

# ----------------------------------------------------------------------------
# Delay cells by class
# ----------------------------------------------------------------------------

# A delay cell serves the endpoints whose worst hold path, at either corner,
# passes it. One that lies on no such path, because a shorter one through
# other cells binds, serves the endpoints that it reaches. Of several, the
# endpoint with the least hold slack at the fast corner gives the class.
proc fast_slack {name} {
    if {[dict exists $::timing fast $name]} {
        return [lindex [dict get $::timing fast $name] 2]
    }
    return 1e9
}

set passing {}
foreach corner [dict keys $timing] {
    dict for {name entry} [dict get $timing $corner] {
        foreach cell_name [lindex $entry 3] {
            dict set passing $cell_name $name 1
        }
    }
}

set classes [concat $macro_tags scan $root_gates core_clk ctrl_clk ports]
foreach class $classes {
    set cells($class) {}
    set served($class) {}
}
set shared 0
set off_path 0
foreach inst $delay_cells {
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $cell_endpoints $name]} {
        continue
    }
    if {[dict exists $passing $name]} {
        dict set cell_endpoints $name [dict keys [dict get $passing $name]]
    } else {
        incr off_path
    }
    set worst ""
    set kinds {}
    foreach endpoint [dict get $cell_endpoints $name] {
        if {![dict exists $endpoint_class $endpoint]} {
            continue
        }
        dict set kinds [dict get $endpoint_class $endpoint] 1
        if {$worst eq "" || [fast_slack $endpoint] < [fast_slack $worst]} {
            set worst $endpoint
        }
    }
    if {$worst eq ""} {
        continue
    }
    if {[dict size $kinds] > 1} {
        incr shared
    }
    set class [dict get $endpoint_class $worst]
    lappend cells($class) $inst
    foreach endpoint [dict get $cell_endpoints $name] {
        if {[dict exists $endpoint_class $endpoint] && [dict get $endpoint_class $endpoint] eq $class} {
            dict set served($class) $endpoint 1
        }
    }
}

# Cell delay without derates, the mean of both edges
proc cell_delay {inst side} {
    set total 0.0
    set count 0
    foreach edge [get_timing_edges -of_objects [get_cells [$inst getName]]] {
        foreach edge_name {rise fall} {
            set total [expr {$total + [get_property $edge delay_${side}_$edge_name]}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : 0.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc worst {values} {
    return [tcl::mathfunc::max {*}$values]
}

# ----------------------------------------------------------------------------
# Macro clocks against their target
# ----------------------------------------------------------------------------

# As the tree stage measures them: midway between early and late at the
# slow corner, against the registers' mean less macro_clock_lead
proc slow_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "no arrival of core_clk at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# With macro_target_from_launch, each macro's target is the one that the
# ECO stage set from its launching registers.
set macro_target [expr {[mean_clock_arrival core_clk slow] - $macro_clock_lead}]
if {$macro_target_from_launch} {
    set path $build_dir/eco/macro_targets.txt
    if {![file exists $path]} {
        fail "no macro clock targets in $path"
    }
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {![string match #* $line] && [regexp {\.([A-Z0-9]+)\.u_macro$} [lindex $line 0] -> tag]} {
            set own_target($tag) [lindex $line 1]
        }
    }
    close $file
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {\.([A-Z0-9]+)\.u_macro$} [$inst getName] -> tag]} {
        set macro_clock($tag) [slow_arrival [get_pins [$inst getName]/clk]]
        set target_of($tag) [expr {[info exists own_target($tag)] ? $own_target($tag) : $macro_target}]
        if {$macro_target_from_launch && ![info exists own_target($tag)]} {
            fail "no clock target for macro $tag in $path"
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Hold delay cells of $::env(HOLD_DB), parasitics $::env(HOLD_SPEF), tree stage $::env(HOLD_TREE_DEF)"
puts "Skew is the capture clock's late arrival less the launch clock's early arrival on the worst hold"
puts "path of each endpoint, shortfall the delay of the delay cells on that path less its slack, and"
puts "delay the cells' own delay without derates, at the fast (ff) and slow (ss) corner, all in ps."
puts ""
set row "%-10s %5s %5s %5s %5s %8s %8s %7s %7s %7s %7s %7s %7s %7s"
puts [format $row class ends cells tree route delay_ff delay_ss skew_ff worst skew_ss worst short_ff worst clock]

# One figure per line, empty where a class has no timed endpoint
proc figure {class key value} {
    lappend ::figure_lines [format "FIGURE hold_%s_%s %s" $class $key $value]
}

proc number {values reduce} {
    if {![llength $values]} {
        return -
    }
    return [format %.1f [$reduce $values]]
}

set figure_lines {}
set total_cells 0
foreach class $classes {
    set delay_ff 0.0
    set delay_ss 0.0
    set tree 0
    foreach inst $cells($class) {
        set delay_ff [expr {$delay_ff + [cell_delay $inst min]}]
        set delay_ss [expr {$delay_ss + [cell_delay $inst max]}]
        if {[dict exists $tree_cells [$inst getName]]} {
            incr tree
        }
    }
    set route [expr {[llength $cells($class)] - $tree}]
    incr total_cells [llength $cells($class)]
    foreach corner $lib_corners {
        set skew($corner) {}
        set short($corner) {}
        foreach endpoint [dict keys $served($class)] {
            if {[dict exists $timing $corner $endpoint]} {
                lassign [dict get $timing $corner $endpoint] value shortfall
                lappend skew($corner) $value
                lappend short($corner) $shortfall
            }
        }
    }
    set clock -
    if {[info exists macro_clock($class)]} {
        set clock [format %+.1f [expr {$macro_clock($class) - $target_of($class)}]]
    }
    puts [format $row $class [dict size $served($class)] [llength $cells($class)] $tree $route \
              [format %.1f $delay_ff] [format %.1f $delay_ss] \
              [number $skew(fast) mean] [number $skew(fast) worst] [number $skew(slow) mean] [number $skew(slow) worst] \
              [number $short(fast) mean] [number $short(fast) worst] $clock]

    figure $class endpoints [dict size $served($class)]
    figure $class untimed_endpoints [expr {[dict size $served($class)] - [llength $skew(fast)]}]
    figure $class cells [llength $cells($class)]
    figure $class tree_cells $tree
    figure $class route_cells $route
    figure $class delay_ff_ps [format %.1f $delay_ff]
    figure $class delay_ss_ps [format %.1f $delay_ss]
    foreach corner $lib_corners {
        set tag [expr {$corner eq "fast" ? "ff" : "ss"}]
        if {[llength $skew($corner)]} {
            figure $class skew_${tag}_mean_ps [number $skew($corner) mean]
            figure $class skew_${tag}_worst_ps [number $skew($corner) worst]
            figure $class shortfall_${tag}_mean_ps [number $short($corner) mean]
            figure $class shortfall_${tag}_worst_ps [number $short($corner) worst]
        }
    }
    if {[info exists macro_clock($class)]} {
        figure $class clock_ps [format %.1f $macro_clock($class)]
        figure $class clock_target_ps [format %.1f $target_of($class)]
    }
}

set tree_total 0
foreach inst $delay_cells {
    if {[dict exists $tree_cells [$inst getName]]} {
        incr tree_total
    }
}
puts [format $row all - [llength $delay_cells] $tree_total [expr {[llength $delay_cells] - $tree_total}] \
          - - - - - - - - -]
puts ""
if {$macro_target_from_launch} {
    puts "Macro clocks are midway between early and late arrival at the slow corner, each against the target of its launching registers."
} else {
    puts "Macro clocks are midway between early and late arrival at the slow corner, against [format %.1f $macro_target] ps."
}
puts "$shared delay cells serve endpoints of several classes, and $off_path lie on no endpoint's worst path."
puts ""
foreach line $figure_lines {
    puts $line
}
puts "FIGURE hold_cells [llength $delay_cells]"
puts "FIGURE hold_tree_cells $tree_total"
puts "FIGURE hold_route_cells [expr {[llength $delay_cells] - $tree_total}]"
puts "FIGURE hold_shared_cells $shared"
puts "FIGURE hold_off_path_cells $off_path"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[dict size $unclassed]} {
    foreach name [lrange [dict keys $unclassed] 0 19] {
        puts "Unclassed: $name, [dict get $unclassed $name]"
    }
    fail "[dict size $unclassed] of [llength $delay_cells] delay cells without a class"
}
if {$total_cells != [llength $delay_cells]} {
    fail "[expr {[llength $delay_cells] - $total_cells}] of [llength $delay_cells] delay cells without a class"
}
puts "PASS: [llength $delay_cells] delay cells in [llength $classes] classes"
