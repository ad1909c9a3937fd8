# ============================================================================
# macro_launch.tcl    Macro clock targets from their launching registers
# ============================================================================

# Sourced by the tree and ECO stages with macro_target_from_launch set. Both
# corners must be loaded as the scenes slow and fast.

proc scene_arrival {scene pin clock} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "No arrival of $clock at [get_full_name $pin] in scene $scene"
    }
    return [expr {($early + $late) / 2}]
}

# Clock pins of the rising-edge registers of both clocks, without macros,
# by name, with the clock of each
proc register_clock_pins {} {
    set pins {}
    foreach clock {core_clk ctrl_clk} {
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {![get_property [get_cells -of_objects $pin] is_macro]} {
                dict set pins [get_full_name $pin] $clock
            }
        }
    }
    return $pins
}

# Registers that launch into a macro's inputs other than its clock, as
# {startpoints registers mean_slow mean_fast}. Ports and macros are
# startpoints too, but have no clock arrival of their own here.
proc launch_arrivals {name registers} {
    set inputs {}
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
            lappend inputs [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {![llength $inputs]} {
        error "Macro $name has no connected input"
    }

    set starts [get_fanin -to $inputs -startpoints_only -flat]
    set count 0
    set slow  0.0
    set fast  0.0
    foreach start $starts {
        set pin_name [get_full_name $start]
        if {![dict exists $registers $pin_name]} {
            continue
        }
        set clock [dict get $registers $pin_name]
        set slow  [expr {$slow + [scene_arrival slow $start $clock]}]
        set fast  [expr {$fast + [scene_arrival fast $start $clock]}]
        incr count
    }
    if {!$count} {
        error "No register launches into macro $name"
    }
    return [list [llength $starts] $count [expr {$slow / $count}] [expr {$fast / $count}]]
}

# Target of each macro's clock pin at the slow corner, by name, as
# {registers mean_slow mean_fast target}. The branch must come lead ps
# before its own launching registers at SS, and lead times ratio at FF,
# where ratio is the fast to slow mean register arrival. Its delay is taken
# to scale by the same ratio, so the FF bound is (mean_fast - lead * ratio)
# / ratio at SS, and the earlier of the two bounds is kept. The shift is
# added after, as for the single target.
proc launch_targets {shift} {
    global macro_clock_lead
    set ratio [expr {[mean_clock_arrival core_clk fast] / [mean_clock_arrival core_clk slow]}]
    set registers [register_clock_pins]
    set targets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        lassign [launch_arrivals $name $registers] starts count slow fast
        set target [expr {min($slow - $macro_clock_lead, ($fast - $macro_clock_lead * $ratio) / $ratio) + $shift}]
        dict set targets $name [list $count $slow $fast $target]
        puts [format "Macro target: %s, %d launching registers of %d startpoints at %.1f ps (SS) and %.1f ps (FF), target %.1f ps, ratio %.3f" \
                  $name $count $starts $slow $fast $target $ratio]
    }
    return $targets
}

# Arrival of a macro's clock pin at both corners and its lead over the mean
# of its launching registers
proc report_macro_lead {name targets} {
    lassign [dict get $targets $name] count slow fast target
    set pin     [get_pins $name/clk]
    set at_slow [scene_arrival slow $pin core_clk]
    set at_fast [scene_arrival fast $pin core_clk]
    puts [format "Macro lead: %s at %.1f ps (SS) and %.1f ps (FF), %.1f and %.1f ps before its launching registers" \
              $name $at_slow $at_fast [expr {$slow - $at_slow}] [expr {$fast - $at_fast}]]
}
