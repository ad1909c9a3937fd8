# ============================================================================
# power_breakdown.tcl    Power by group, clock region, flavour and class
# ============================================================================

set_thread_count $::env(THREADS)
source flow/power.tcl

set load   $::env(BREAKDOWN_LOAD)
set output [open $::env(BREAKDOWN_REPORT) w]

proc report {line} {
    puts $::output $line
}

proc fail {message} {
    report "FAIL: $message"
    close $::output
    puts "FAIL: $message"
    exit 1
}

proc mw {watts} {
    return [format %.4f [expr {$watts * 1e3}]]
}

proc figure {key value} {
    lappend ::figure_lines "FIGURE power_${::load}_$key $value"
}

# Parts within 0.1% of the tool's figure
proc check_sum {what part whole} {
    if {abs($part - $whole) > 1e-3 * abs($whole) + 1e-12} {
        fail [format "%s adds up to %s mW, report_power gives %s mW" $what [mw $part] [mw $whole]]
    }
}

set figure_lines {}
set block  [ord::get_db_block]
set corner [sta::cmd_corner]
set kinds  {internal switching leakage total}

# ----------------------------------------------------------------------------
# Groups of report_power
# ----------------------------------------------------------------------------

set file [open $::env(POWER_REPORT)]
set text [read $file]
close $file
set number {(-?[0-9.]+e[-+][0-9]+)}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+$number\\s+$number\\s+$number\\s+$number" $text -> internal switching leakage total]} {
        fail "no $group line in the power report $::env(POWER_REPORT)"
    }
    set tool($group) [list $internal $switching $leakage $total]
}
if {![regexp -line {^unannotated\s+(\d+)} $text -> unannotated] || ![regexp -line {^saif\s+(\d+)} $text -> annotated]} {
    fail "no activity annotation in $::env(POWER_REPORT)"
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Every cell below a clock port through buffers, inverters and clock gates,
# as report_power's clock group counts them. Each takes the region of its
# driver: a root gate starts its own, a macro_clock buffer belongs to the
# macro branches wherever it taps the tree, and the rest of core_clk's
# tree, above the root gates, is its trunk.
set region_names [concat $root_gates ctrl_clk macro_clock core_clk]
set clock_region {}
set clock_role   {}
set front {}
foreach clock {core_clk ctrl_clk} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no clock port $clock"
    }
    lappend front [list [$bterm getNet] $clock]
}
set crossings 0
while {[llength $front]} {
    lassign [lindex $front 0] net region
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|ICG)} $master]
            || ([string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK")} {
            continue
        }
        set gate [regsub {\.u_icg$} $name {}]
        if {[string match ICG* $master] && $gate in $root_gates} {
            set cell_region $gate
            set role root
        } elseif {[string match macro_clock* $name]} {
            set cell_region macro_clock
            set role buffer
        } else {
            set cell_region $region
            set role [expr {[string match ICG* $master] ? "leaf" : "buffer"}]
        }
        if {[dict exists $clock_region $name]} {
            if {[dict get $clock_region $name] ne $cell_region} {
                incr crossings
            }
            continue
        }
        dict set clock_region $name $cell_region
        dict set clock_role $name $role
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend front [list [$out getNet] $cell_region]
            }
        }
    }
}
if {$crossings} {
    fail "$crossings clock cells are reached from two clock regions"
}
foreach gate $root_gates {
    if {[$block findInst $gate.u_icg] eq "NULL"} {
        fail "root gate $gate.u_icg is missing"
    }
}

# ----------------------------------------------------------------------------
# Power of every instance
# ----------------------------------------------------------------------------

foreach region $region_names {
    foreach column {root buffer leaf wire} {
        set region_power($region,$column) 0.0
    }
}
set classes  {clock register delay logic}
set flavours {L SL}
foreach key {Sequential Combinational Clock Macro Pad} {
    set group_power($key) {0.0 0.0 0.0 0.0}
}
set physical_cells 0
set physical_power {0.0 0.0 0.0 0.0}
set macro_cells 0
set clock_masters {}
set trunk_gates {}

proc add {variable power} {
    upvar $variable sum
    set sum [lmap old $sum new $power {expr {$old + $new}}]
}

foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set sta_inst [sta::find_instance $name]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} {
        fail "instance $name is unknown to the timer"
    }
    set power [sta::instance_power $sta_inst $corner]

    if {[[$inst getMaster] isBlock]} {
        add group_power(Macro) $power
        incr macro_cells
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        add physical_power $power
        incr physical_cells
        add group_power(Combinational) $power
        continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> stem flavour]} {
        fail "no flavour known for cell $master ($name)"
    }

    if {[dict exists $clock_region $name]} {
        set class clock
        add group_power(Clock) $power
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DLL|DHL)} $master]} {
        set class register
        add group_power(Sequential) $power
    } elseif {[regexp {^HB[0-9]} $master]} {
        set class delay
        add group_power(Combinational) $power
    } else {
        set class logic
        if {[string match ICG* $master]} {
            add group_power(Sequential) $power
        } else {
            add group_power(Combinational) $power
        }
    }
    if {![info exists class_power($flavour,$class)]} {
        set class_power($flavour,$class) {0.0 0.0 0.0 0.0}
        set class_cells($flavour,$class) 0
    }
    add class_power($flavour,$class) $power
    incr class_cells($flavour,$class)

    if {$class ne "clock"} {
        continue
    }

    # Switching power of a clock cell drives its output net, whose wire
    # share of the net's capacitance is booked as wire.
    set region [dict get $clock_region $name]
    set role   [dict get $clock_role $name]
    set wire_fraction 0.0
    foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set net [sta::find_net [[$out getNet] getName]]
            set total_cap [$net capacitance $corner max]
            if {$total_cap > 0} {
                set wire_fraction [expr {[$net wire_capacitance $corner max] / $total_cap}]
            }
        }
    }
    set wire_power [expr {[lindex $power 1] * $wire_fraction}]
    set region_power($region,wire) [expr {$region_power($region,wire) + $wire_power}]
    set region_power($region,$role) [expr {$region_power($region,$role) + [lindex $power 3] - $wire_power}]
    dict incr clock_masters "$region $role $stem $flavour"
    if {$region eq "core_clk" && $role eq "leaf"} {
        lappend trunk_gates [string map {\\ ""} $name]
    }
}

# ----------------------------------------------------------------------------
# Sum checks
# ----------------------------------------------------------------------------

foreach group {Sequential Combinational Clock Macro Pad} {
    check_sum "the $group group" [lindex $group_power($group) 3] [lindex $tool($group) 3]
}
set region_total 0.0
foreach region $region_names {
    foreach column {root buffer leaf wire} {
        set region_total [expr {$region_total + $region_power($region,$column)}]
    }
}
check_sum "the clock regions" $region_total [lindex $tool(Clock) 3]
set class_total [expr {[lindex $group_power(Macro) 3] + [lindex $physical_power 3]}]
foreach key [array names class_power] {
    set class_total [expr {$class_total + [lindex $class_power($key) 3]}]
}
check_sum "flavours and classes with macros" $class_total [lindex $tool(Total) 3]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

report "Power of $load at the typical corner, in mW"
report "Layout $::env(POWER_DB), parasitics $::env(POWER_SPEF), activity $::env(POWER_ACTIVITY)"
report "Activity annotated on $annotated pins, $unannotated pins without."
report ""

report "Groups of report_power"
set row "%-14s %10s %10s %10s %10s"
report [format $row group internal switching leakage total]
foreach group {Sequential Combinational Clock Macro Pad Total} {
    report [format $row [string tolower $group] {*}[lmap value $tool($group) {mw $value}]]
    figure "[string tolower $group]_mw" [mw [lindex $tool($group) 3]]
}
report ""

report "Clock regions. Root is the region's root gate. Buffers are the tree's buffers and"
report "inverters, leaf the clock gates below the root gate. Wire is the part of these cells'"
report "switching power that charges wire rather than pin capacitance of their output nets,"
report "split by the ratio of the extracted wire capacitance to the net's total. The trunk"
report "core_clk runs from the port to the root gates, and macro_clock holds the SRAMs' branches."
set row "%-12s %10s %10s %10s %10s %10s"
report [format $row region root buffers leaf wire total]
foreach region $region_names {
    set values {}
    set sum 0.0
    foreach column {root buffer leaf wire} {
        lappend values [mw $region_power($region,$column)]
        set sum [expr {$sum + $region_power($region,$column)}]
    }
    report [format $row $region {*}$values [mw $sum]]
    figure "region_${region}_mw" [mw $sum]
    figure "region_${region}_wire_mw" [mw $region_power($region,wire)]
}
report [format $row all - - - - [mw $region_total]]
if {[llength $trunk_gates]} {
    set shown [lsort [lrange $trunk_gates 0 19]]
    report "Clock gates on the trunk, outside the root gates' list: [join $shown {, }][expr {[llength $trunk_gates] > 20 ? ", ..." : ""}]"
}
report ""

report "Clock cells by region, role, master and flavour"
set row "%-12s %-7s %-10s %-3s %6s"
report [format $row region role master vt cells]
foreach key [lsort [dict keys $clock_masters]] {
    report [format $row {*}$key [dict get $clock_masters $key]]
}
report ""

report "Standard cells by flavour and class. Clock cells are those of the regions above, delay"
report "cells the HB cells. Fill, tap and decap cells are left out of the classes."
set row "%-4s %-10s %7s %10s %10s %10s %10s"
report [format $row vt class cells internal switching leakage total]
foreach flavour $flavours {
    foreach class $classes {
        if {![info exists class_power($flavour,$class)]} {
            set class_power($flavour,$class) {0.0 0.0 0.0 0.0}
            set class_cells($flavour,$class) 0
        }
        report [format $row $flavour $class $class_cells($flavour,$class) {*}[lmap value $class_power($flavour,$class) {mw $value}]]
        figure "${flavour}_${class}_mw" [mw [lindex $class_power($flavour,$class) 3]]
    }
}
report [format $row - macro $macro_cells {*}[lmap value $group_power(Macro) {mw $value}]]
report [format $row - physical $physical_cells {*}[lmap value $physical_power {mw $value}]]
report [format $row - all - - - - [mw $class_total]]
report ""

foreach line $figure_lines {
    report $line
}
report "PASS: every breakdown of $load within 0.1% of report_power's [mw [lindex $tool(Total) 3]] mW"
close $output
