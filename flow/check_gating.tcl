# ============================================================================
# check_gating.tcl    Share of flops behind clock gates
# ============================================================================

source flow/settings.tcl

set least_share 0.90

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}

# GATING_DB names a saved stage, GATING_DEF a DEF, GATING_NETLIST a netlist.
if {[info exists ::env(GATING_DB)]} {
    read_db $::env(GATING_DB)
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    if {[info exists ::env(GATING_DEF)]} {
        read_def $::env(GATING_DEF)
    } elseif {[info exists ::env(GATING_NETLIST)]} {
        read_verilog $::env(GATING_NETLIST)
        link_design $design
    } else {
        puts "FAIL: no design named"
        exit 1
    }
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

# A clock gate is a cell with a clock input that clocks no register inside
# it, which is how the library marks its integrated gates apart from flops
# and latches.
proc master_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells] == 0} {
        return unknown
    }
    set cell [lindex $cells 0]
    if {[get_property $cell is_buffer]} {
        return buffer
    }
    if {[get_property $cell is_inverter]} {
        return buffer
    }
    set register_clock ""
    set clock ""
    foreach pin [get_lib_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            set register_clock [get_name $pin]
        } elseif {[get_property $pin is_clock]} {
            set clock [get_name $pin]
        }
    }
    if {$register_clock ne ""} {
        return [list register $register_clock]
    }
    if {$clock ne ""} {
        return [list gate $clock]
    }
    return logic
}

# A cell with signal pins but no timing model could hide a flop.
set kinds {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set kind [master_kind $master]
    dict set kinds [$master getName] $kind
    if {$kind eq "unknown"} {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                puts "FAIL: cell [$master getName] has no timing model"
                exit 1
            }
        }
    }
}

# Flops are the edge-triggered registers, so scan lockup latches and the
# latches inside the gates are left out.
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq ""} {
        puts "FAIL: register [get_full_name $cell] not found in the database"
        exit 1
    }
    if {[lindex [dict get $kinds [[$inst getMaster] getName]] 0] eq "register"} {
        lappend flops $inst
    }
}
if {[llength $flops] == 0} {
    puts "FAIL: no flops found"
    exit 1
}

# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------

# Follows a clock net back through buffers and inverters to its source:
# gate, port, logic or open.
proc clock_source {net} {
    global kinds net_source
    set seen {}
    while {1} {
        if {[info exists net_source($net)]} {
            set source $net_source($net)
            break
        }
        if {[dict exists $seen $net]} {
            set source logic
            break
        }
        dict set seen $net 1
        if {[llength [$net getBTerms]] > 0} {
            set source port
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            set source open
            break
        }
        set inst [$driver getInst]
        set kind [dict get $kinds [[$inst getMaster] getName]]
        if {[lindex $kind 0] eq "buffer"} {
            set next ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set next [$iterm getNet]
                }
            }
            if {$next eq ""} {
                set source open
                break
            }
            set net $next
            continue
        }
        set source [expr {[lindex $kind 0] eq "gate" ? "gate" : "logic"}]
        break
    }
    foreach visited [dict keys $seen] {
        set net_source($visited) $source
    }
    return $source
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set faults {}
set total 0
set gated 0
set units {}
foreach inst $flops {
    set clock_pin [lindex [dict get $kinds [[$inst getMaster] getName]] 1]
    set iterm [$inst findITerm $clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend faults "flop [$inst getName] has no clock net"
        continue
    }
    set source [clock_source [$iterm getNet]]
    if {$source eq "open"} {
        lappend faults "flop [$inst getName] has an undriven clock"
        continue
    }
    set unit [lindex [split [$inst getName] "./"] 0]
    if {![dict exists $units $unit]} {
        dict set units $unit {0 0}
    }
    lassign [dict get $units $unit] unit_total unit_gated
    incr total
    incr unit_total
    if {$source eq "gate"} {
        incr gated
        incr unit_gated
    }
    dict set units $unit [list $unit_total $unit_gated]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "%-24s %8s %8s %8s" unit flops gated share]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] unit_total unit_gated
    puts [format "%-24s %8d %8d %7.1f%%" $unit $unit_total $unit_gated \
        [expr {100.0 * $unit_gated / $unit_total}]]
}

set gate_masters {}
dict for {name kind} $kinds {
    if {[lindex $kind 0] eq "gate"} {
        lappend gate_masters $name
    }
}
puts "Clock gate cells: [join [lsort $gate_masters] {, }]"

foreach fault [lrange $faults 0 19] {
    puts "FAIL: $fault"
}
if {[llength $faults] > 0} {
    puts "Gating check: [llength $faults] flops could not be traced"
    exit 1
}

set share [expr {double($gated) / $total}]
puts [format "Gated flops: %d of %d, %.2f%%" $gated $total [expr {100.0 * $share}]]
if {$share < $least_share} {
    puts [format "FAIL: gated share %.2f%% is below %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $least_share}]]
    exit 1
}
puts "PASS: gated share at least [expr {round(100 * $least_share)}]%"
