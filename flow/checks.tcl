# ============================================================================
# checks.tcl    Stage checks that stop the flow
# ============================================================================

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set faults {}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "macro $name is turned to [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}
# Cells sit on the rails only once they are legal, so earlier stages check
# the grid alone.
set grid_scope [expr {$stage in {floorplan global_place} ? {-floorplanning} : {}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_scope} connected] || !$connected} {
        lappend faults "power grid of $net is not connected"
    }
}

# ----------------------------------------------------------------------------
# Constraints, once the chains are stitched
# ----------------------------------------------------------------------------

if {$stage ne "floorplan"} {
    set report [with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -loops}]
    if {[string trim $text] ne ""} {
        lappend faults "check_setup: [string trim $text]"
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

if {$stage ni {floorplan global_place}} {
    if {[catch {check_placement -verbose} message]} {
        lappend faults "check_placement: $message"
    }
}

# ----------------------------------------------------------------------------
# Clock tree, once built
# ----------------------------------------------------------------------------

# Register arrivals at the slow corner, midway between early and late as the
# port budgets take them, macros left out. The control tree is held to the
# core tree's skew limit, so that paths between the clocks see no more.
if {$stage ni {floorplan global_place detail_place}} {
    set macro_masters {}
    foreach inst $macros {
        lappend macro_masters [[$inst getMaster] getName]
    }
    set all_times {}
    foreach clock {core_clk ctrl_clk} {
        set found [::clock_arrival::sinks $clock]
        if {![dict exists $found slow]} {
            lappend faults "no slow-corner arrivals of $clock"
            continue
        }
        set times {}
        dict for {pin time} [dict get $found slow] {
            if {[get_property [$pin instance] ref_name] ni $macro_masters} {
                lappend times $time
            }
        }
        set earliest [tcl::mathfunc::min {*}$times]
        set latest   [tcl::mathfunc::max {*}$times]
        puts [format "Clock tree: %s, %d registers, insertion %.1f to %.1f ps, skew %.1f ps" \
                  $clock [llength $times] $earliest $latest [expr {$latest - $earliest}]]
        if {$latest > $max_insertion} {
            lappend faults [format "%s insertion %.1f ps over %d ps" $clock $latest $max_insertion]
        }
        if {$latest - $earliest > $max_skew} {
            lappend faults [format "%s skew %.1f ps over %d ps" $clock [expr {$latest - $earliest}] $max_skew]
        }
        lappend all_times {*}$times
    }
    if {[llength $all_times]} {
        set spread [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]
        puts [format "Clock tree: both clocks, skew %.1f ps" $spread]
        if {$spread > $max_skew} {
            lappend faults [format "core_clk and ctrl_clk registers %.1f ps apart, over %d ps" $spread $max_skew]
        }
    }
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "Check failed: $fault"
    }
    error "[llength $faults] check(s) failed after $stage"
}
puts "Checks after $stage: macros [llength $macros], supplies and constraints clean"
