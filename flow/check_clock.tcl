# ============================================================================
# check_clock.tcl    Clock skew and insertion delay at one corner
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
# The slow corner holds the limits. At the fast corner, skew is held to
# the same limit, and insertion and the macros' lead are reported.
set corner slow
if {[info exists ::env(CLOCK_CORNER)]} {
    set corner $::env(CLOCK_CORNER)
}
if {$corner ni {slow fast}} {
    error "CLOCK_CORNER $corner is neither slow nor fast"
}
set suffix [expr {$corner eq "slow" ? "" : "_ff"}]
foreach lib [concat [set ${corner}_libs] $macro_libs] {
    read_liberty $lib
}

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# The derates are margins of the timing paths, not part of the tree, so
# the arrivals are nominal.
set_timing_derate -early 1.0
set_timing_derate -late  1.0

if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set block  [ord::get_db_block]
set faults {}
set max_skew      80.0
set max_insertion 350.0

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Buffers and inverters reached from each clock port through buffers,
# inverters and clock gates
proc tree_cells {port} {
    set count 0
    set seen {}
    set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} $master]} {
                continue
            }
            if {![string match ICG* $master]} {
                incr count
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    lappend front [$out getNet]
                }
            }
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Arrivals of the rising edge at every sink
# ----------------------------------------------------------------------------

# Early and late arrival of the timer
proc rise_arrivals {pin clock} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "No arrival of $clock at [get_full_name $pin]: $text"
    }
    return [list $early $late]
}

foreach clock {core_clk ctrl_clk} {
    set buffers($clock) [tree_cells $clock]
    if {$buffers($clock) == 0} {
        lappend faults "$clock has no clock tree in $::env(CLOCK_DB)"
    }
    foreach kind {registers macros} {
        set late($clock,$kind) {}
        set middle($clock,$kind) {}
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set kind [expr {$inst ne "NULL" && [[$inst getMaster] isBlock] ? "macros" : "registers"}]
        lassign [rise_arrivals $pin $clock] early_time late_time
        lappend late($clock,$kind) $late_time
        lappend middle($clock,$kind) [expr {($early_time + $late_time) / 2}]
        if {$kind eq "macros"} {
            dict set macro_arrival [$inst getName] [lindex $middle($clock,$kind) end]
        }
    }
    if {[llength $late($clock,registers)] == 0} {
        lappend faults "$clock reaches no register"
        continue
    }
    set earliest($clock) [tcl::mathfunc::min {*}$late($clock,registers)]
    set latest($clock)   [tcl::mathfunc::max {*}$late($clock,registers)]
    set mean($clock)     [expr {[tcl::mathop::+ {*}$late($clock,registers)] / [llength $late($clock,registers)]}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "Clock check of $::env(CLOCK_DB): $corner corner, propagated clocks, parasitics $parasitics"
puts [format "%-9s %6s %6s %10s %10s %10s %10s" clock buffers sinks earliest mean latest skew]
foreach clock {core_clk ctrl_clk} {
    if {![info exists latest($clock)]} {
        continue
    }
    puts [format "%-9s %6d %6d %10.1f %10.1f %10.1f %10.1f" $clock $buffers($clock) \
              [llength $late($clock,registers)] $earliest($clock) $mean($clock) $latest($clock) \
              [expr {$latest($clock) - $earliest($clock)}]]
}
foreach clock {core_clk ctrl_clk} {
    if {[llength $late($clock,macros)]} {
        puts [format "%s macro clock pins: %d, %.1f to %.1f ps, apart from the skew above" $clock \
                  [llength $late($clock,macros)] [tcl::mathfunc::min {*}$late($clock,macros)] \
                  [tcl::mathfunc::max {*}$late($clock,macros)]]
    }
}

# Targets by macro: the one target of all registers, or with
# macro_target_from_launch those that the ECO stage set from each macro's
# launching registers
proc macro_targets {common} {
    global macro_target_from_launch build_dir macro_arrival
    set targets {}
    if {!$macro_target_from_launch} {
        foreach name [dict keys $macro_arrival] {
            dict set targets $name $common
        }
        return $targets
    }
    set path $build_dir/eco/macro_targets.txt
    if {![file exists $path]} {
        error "No macro clock targets in $path"
    }
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {![string match #* $line]} {
            dict set targets [lindex $line 0] [lindex $line 1]
        }
    }
    close $file
    foreach name [dict keys $macro_arrival] {
        if {![dict exists $targets $name]} {
            error "No clock target for macro $name in $path"
        }
    }
    return $targets
}

# Each macro against its clock target, the registers' mean less the lead.
# Both are taken midway between early and late arrival, as the tree and
# ECO stages place the macros and as the port budgets count.
if {[info exists mean(core_clk)] && [info exists macro_arrival]} {
    set registers $middle(core_clk,registers)
    set target [expr {[tcl::mathop::+ {*}$registers] / [llength $registers] - $macro_clock_lead}]
    # The ECO stage's targets are set at SS. At FF each macro is given
    # against the registers' mean less the lead, as before.
    if {$corner eq "slow"} {
        set targets [macro_targets $target]
    } else {
        set targets {}
        foreach name [dict keys $macro_arrival] {
            dict set targets $name $target
        }
    }
    dict for {name arrival} $macro_arrival {
        set target [dict get $targets $name]
        puts [format "Macro clock %-24s %7.1f ps, target %.1f ps, %+.1f ps" $name $arrival $target \
                  [expr {$arrival - $target}]]
        if {$corner eq "slow" && abs($arrival - $target) > $macro_clock_limit} {
            lappend faults [format "macro %s clocked %+.1f ps from its target, beyond %.0f ps" \
                                $name [expr {$arrival - $target}] $macro_clock_limit]
        }
    }
    set mean_registers [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts [format "FIGURE macro_clock_lead_min%s_ps %.1f" $suffix \
              [expr {$mean_registers - [tcl::mathfunc::max {*}[dict values $macro_arrival]]}]]
    puts [format "FIGURE macro_clock_offset%s_ps %.1f" $suffix [tcl::mathfunc::max {*}[lmap {name arrival} $macro_arrival \
              {expr {abs($arrival - [dict get $targets $name])}}]]]
}

if {[info exists latest(core_clk)]} {
    set skew [expr {$latest(core_clk) - $earliest(core_clk)}]
    puts [format "FIGURE core_clk_skew%s_ps %.1f" $suffix $skew]
    puts [format "FIGURE core_clk_insertion%s_ps %.1f" $suffix $latest(core_clk)]
    if {$skew > $max_skew} {
        lappend faults [format "core_clk skew %.1f ps, above %.0f ps" $skew $max_skew]
    }
    if {$corner eq "slow" && $latest(core_clk) > $max_insertion} {
        lappend faults [format "core_clk insertion delay %.1f ps, above %.0f ps" $latest(core_clk) $max_insertion]
    }
}
if {[info exists latest(core_clk)] && [info exists latest(ctrl_clk)]} {
    puts [format "FIGURE ctrl_clk_insertion%s_ps %.1f" $suffix $latest(ctrl_clk)]
    puts [format "ctrl_clk against core_clk: latest %+.1f ps, mean %+.1f ps, earliest %+.1f ps" \
              [expr {$latest(ctrl_clk) - $latest(core_clk)}] [expr {$mean(ctrl_clk) - $mean(core_clk)}] \
              [expr {$earliest(ctrl_clk) - $earliest(core_clk)}]]
    puts [format "FIGURE ctrl_clk_mean_offset%s_ps %.1f" $suffix [expr {$mean(ctrl_clk) - $mean(core_clk)}]]
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "FAIL: $fault"
    }
    exit 1
}
puts "PASS"
