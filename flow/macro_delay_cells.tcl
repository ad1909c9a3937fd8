# ============================================================================
# macro_delay_cells.tcl    Hold delay cells in front of macro inputs
# ============================================================================

source flow/settings.tcl

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

set layout [expr {[info exists ::env(MACRO_CELLS_LAYOUT)] ? $::env(MACRO_CELLS_LAYOUT) : ""}]
if {$layout eq "" || ![file isfile $layout]} {
    fail "no layout file for MACRO_CELLS_LAYOUT ([expr {$layout eq "" ? "unset" : $layout}])"
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The netlist alone is walked, so neither Liberty nor constraints are read.
switch -- [file extension $layout] {
    .def {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        if {[catch {read_def $layout} message]} {
            fail "DEF $layout not read: $message"
        }
    }
    .odb {
        if {[catch {read_db $layout} message]} {
            fail "database $layout not read: $message"
        }
    }
    default {
        fail "$layout is neither a DEF nor a database"
    }
}

set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
    fail "$layout holds no placed design"
}

set macro_tags {WB0 WB1 TW R0A R0B R1A R1B R2A R2B}
set pin_groups {wd_in addr_in we_in ce_in}

# ----------------------------------------------------------------------------
# Driver chain of every macro input
# ----------------------------------------------------------------------------

# A pin's chain runs back through buffers and delay cells to the first other
# cell or a port. Delay cells are the kit's HB masters of either flavour.
# Hold repair names the buffers that it inserts hold<n> at the tree and
# route stages and hold_eco<n> at the ECO stage, and these count as well.
# Other buffers on the chain, such as those of slew repair, are passed over.
proc chain_cells {iterm} {
    set cells {}
    set seen  {}
    set net   [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst   [$driver getInst]
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB)\d} $master] || [dict exists $seen $name]} {
            break
        }
        dict set seen $name 1
        if {[regexp {^HB\d} $master]} {
            lappend cells [list $name delay]
        } elseif {[regexp {^hold(_eco)?\d*$} $name]} {
            lappend cells [list $name buffer]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            fail "buffer $name ($master) has no input A"
        }
        set net [$input getNet]
    }
    return $cells
}

set found {}
set pins  0
set macro_cells {}
set all_cells   {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {\.([A-Z0-9]+)\.u_macro$} [$inst getName] -> tag] || $tag ni $macro_tags} {
        fail "macro [$inst getName] is none of $macro_tags"
    }
    if {[dict exists $found $tag]} {
        fail "two macros named $tag"
    }
    foreach group $pin_groups {
        dict set found $tag $group [dict create pins 0 padded 0 delay {} buffer {} deepest 0]
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "clk"} {
            continue
        }
        set group [regsub {\[\d+\]$} $pin {}]
        if {$group ni $pin_groups} {
            fail "input $pin of $tag is in no pin group"
        }
        if {[$iterm getNet] eq "NULL"} {
            fail "input $pin of $tag is not connected"
        }
        set cells [chain_cells $iterm]
        set entry [dict get $found $tag $group]
        dict incr entry pins
        if {[llength $cells]} {
            dict incr entry padded
        }
        foreach cell $cells {
            lassign $cell name kind
            if {$name ni [dict get $entry $kind]} {
                dict lappend entry $kind $name
            }
            dict set macro_cells $tag $name $kind
            dict set all_cells $name $kind
        }
        dict set entry deepest [expr {max([dict get $entry deepest], [llength $cells])}]
        dict set found $tag $group $entry
        incr pins
    }
}
foreach tag $macro_tags {
    if {![dict exists $found $tag]} {
        fail "no macro $tag in $layout"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# A cell in front of pins of two groups or two macros is counted in each,
# and once in the totals of its macro and of the block.
proc kinds {cells} {
    set delay   0
    set buffers 0
    dict for {name kind} $cells {
        if {$kind eq "delay"} {
            incr delay
        } else {
            incr buffers
        }
    }
    return [list $delay $buffers]
}

puts "Hold delay cells in front of the macro inputs of $layout"
puts "Delay are HB cells, buffers those that hold repair inserted, on the chain of buffers back from each"
puts "pin. Padded pins have at least one, deepest is the most on one pin."
puts ""
set row "%-4s %-8s %5s %7s %6s %8s %6s %8s"
puts [format $row tag group pins padded delay buffers total deepest]
set figures {}
foreach tag $macro_tags {
    set sums [dict create pins 0 padded 0 deepest 0]
    foreach group $pin_groups {
        set entry [dict get $found $tag $group]
        if {![dict get $entry pins]} {
            fail "macro $tag has no connected $group pin"
        }
        set delay   [llength [dict get $entry delay]]
        set buffers [llength [dict get $entry buffer]]
        puts [format $row $tag $group [dict get $entry pins] [dict get $entry padded] $delay $buffers \
                  [expr {$delay + $buffers}] [dict get $entry deepest]]
        lappend figures "FIGURE macro_delay_cells_${tag}_$group [expr {$delay + $buffers}]"
        dict incr sums pins   [dict get $entry pins]
        dict incr sums padded [dict get $entry padded]
        dict set sums deepest [expr {max([dict get $sums deepest], [dict get $entry deepest])}]
    }
    lassign [kinds [expr {[dict exists $macro_cells $tag] ? [dict get $macro_cells $tag] : {}}]] delay buffers
    puts [format $row $tag all [dict get $sums pins] [dict get $sums padded] $delay $buffers \
              [expr {$delay + $buffers}] [dict get $sums deepest]]
    lappend figures "FIGURE macro_delay_cells_$tag [expr {$delay + $buffers}]"
}
lassign [kinds $all_cells] delay buffers
puts [format $row all all $pins "" $delay $buffers [expr {$delay + $buffers}] ""]
lappend figures "FIGURE macro_delay_cells [expr {$delay + $buffers}]"
puts ""
foreach line $figures {
    puts $line
}
puts "PASS: $pins macro input pins of [llength $macro_tags] macros walked"
