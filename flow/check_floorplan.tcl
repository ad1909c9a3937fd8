# ============================================================================
# check_floorplan.tcl    Placed layout against floorplan and scan targets
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDefUnits]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set faults {}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

# The frozen outline of the settings, to the database unit
set frozen [list core_width $core_width [um [$core dx]] core_height $core_height [um [$core dy]] \
                 die_width $die_width [um [$die dx]] die_height $die_height [um [$die dy]] \
                 core_x $core_margin [um [$core xMin]] core_y $core_margin [um [$core yMin]] \
                 die_x 0 [um [$die xMin]] die_y 0 [um [$die yMin]]]
foreach {name goal placed} $frozen {
    if {abs($placed - $goal) > 0.5 / $dbu} {
        lappend faults [format "%s %.3f um, frozen outline %.3f um" $name $placed $goal]
    }
}

# Die within the slot
foreach {name placed slot} [list width [um [$die dx]] $slot_width height [um [$die dy]] $slot_height] {
    if {$slot ne "" && $placed > $slot + 0.5 / $dbu} {
        lappend faults [format "die %s %.3f um exceeds the slot %s %.3f um" $name $placed $name $slot]
    }
}

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
if {abs($ratio - $aspect) > 0.05} {
    lappend faults [format "core aspect %.3f, target %.2f with the long side horizontal" $ratio $aspect]
}

set cell_area  0.0
set macro_area 0.0
# Fill and decap cells of a filled layout count as free room.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] in $fill_cells} {
        continue
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization < $target_util || $utilization > $max_place_util} {
    lappend faults [format "utilization %.1f%% outside %.0f%% to %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $target_util}] [expr {100 * $max_place_util}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Orientation by tag: R0 puts the pins west, MY east.
set facing {WB0 R0 WB1 R0 TW R0 R0A MY R0B MY R1A R0 R1B R0 R2A MY R2B MY}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 9} {
    lappend faults "[llength $macros] macros, not 9"
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        lappend faults "macro $name is $orient, not R0 or MY"
    }
    dict for {tag want} $facing {
        if {[string match -nocase "*$tag*" $name] && $orient ne $want} {
            lappend faults "macro $name ($tag) is $orient, its pins must face [expr {$want eq "R0" ? "west" : "east"}]"
        }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    # Macro pins are on M4, whose tracks are 0.048 um apart from 0.012 um
    set pin_y [expr {[$box yMin] + round(0.060 * $dbu)}]
    if {($pin_y - round(0.012 * $dbu)) % round(0.048 * $dbu) != 0} {
        lappend faults "macro $name has its M4 pins off track"
    }
    foreach other $macros {
        if {[$other getName] <= $name} {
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
# Keep-outs and rows
# ----------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
set intrusions 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax]} {
            incr intrusions
        }
    }
}
if {$intrusions} {
    lappend faults "$intrusions cells inside a macro keep-out"
}

set narrow 0
foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < $tap_min_row} {
        incr narrow
    }
}
if {$narrow} {
    lappend faults "$narrow rows narrower than $tap_min_row um, which get no tap"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set sides {tap_* west trig_* east ref_* east axil_* south scan_* south
           core_clk south ctrl_clk south core_rst_n south ctrl_rst_n south}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set want ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    set pins [$bterm getBPins]
    if {$want eq "" || [llength $pins] != 1} {
        lappend misplaced $name
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    switch $want {
        west  { set ok [expr {[$box xMin] == [$die xMin] && $layer eq $pin_layer_h}] }
        east  { set ok [expr {[$box xMax] == [$die xMax] && $layer eq $pin_layer_h}] }
        south { set ok [expr {[$box yMin] == [$die yMin] && $layer eq $pin_layer_v}] }
    }
    if {!$ok} {
        lappend misplaced $name
    }
    if {$name eq "core_clk"} {
        set middle [expr {([$die xMin] + [$die xMax]) / 2}]
        if {abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 2 * $dbu} {
            lappend faults "core_clk is not at the middle of the south edge"
        }
    }
}
if {[llength $misplaced]} {
    lappend faults "[llength $misplaced] pins off their side or layer, such as [lrange $misplaced 0 4]"
}

# West and east pins of a block in a slot, at their release 1.3 centres.
# The table's east pins stand at the east edge of a die pin_places_die wide.
if {$slot_width ne "" || $slot_height ne ""} {
    if {$pin_places eq "" || ![file readable $pin_places]} {
        lappend faults "no table of release 1.3 pins to compare with, pin_places '$pin_places'"
    } else {
        set table_edge [expr {$pin_places_die eq "" ? [um [$die xMax]] : $pin_places_die}]
        set east_shift [expr {[um [$die xMax]] - $table_edge}]
        set listed {}
        set unread 0
        set moved {}
        set table [open $pin_places]
        while {[gets $table line] >= 0} {
            if {[string match #* $line] || [string trim $line] eq ""} {
                continue
            }
            if {[catch {lassign $line name layer x1 y1 x2 y2}] || [llength $line] != 6 ||
                ![string is double -strict $x1] || ![string is double -strict $y1] ||
                ![string is double -strict $x2] || ![string is double -strict $y2]} {
                incr unread
                continue
            }
            if {abs($x1) < 1e-6} {
                set shift 0
            } elseif {abs($x2 - $table_edge) < 1e-6} {
                set shift $east_shift
            } else {
                continue
            }
            dict set listed $name 1
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
                lappend moved $name
                continue
            }
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set want_x [expr {($x1 + $x2 + 2 * $shift) / 2 * $dbu}]
            set want_y [expr {($y1 + $y2) / 2 * $dbu}]
            if {abs(([$box xMin] + [$box xMax]) / 2.0 - $want_x) > 0.5 ||
                abs(([$box yMin] + [$box yMax]) / 2.0 - $want_y) > 0.5} {
                lappend moved $name
            }
        }
        close $table
        if {$unread} {
            lappend faults "$unread lines of $pin_places unread"
        }
        if {[dict size $listed] == 0} {
            lappend faults "$pin_places lists no west or east pins"
        }

        # Edge pins that the table lacks
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND} || [dict exists $listed [$bterm getName]]} {
                continue
            }
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]} {
                        lappend moved [$bterm getName]
                    }
                }
            }
        }
        set moved [lsort -unique $moved]
        if {[llength $moved]} {
            lappend faults "[llength $moved] west or east pins off their release 1.3 places, such as [lrange $moved 0 4]"
        }
    }
}

# ----------------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------------

# Signals stay on M1 to M7, and the supply pins are on M9.
lassign [split $signal_layers -] low_layer high_layer
if {[[$tech findLayer $high_layer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
    lappend faults "signal layers reach $high_layer, above M7"
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7} {
            lappend faults "net [$net getName] is routed above M7"
            break
        }
    }
}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        lappend faults "$supply has no supply pin"
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    lappend faults "$supply has a pin on [[$box getTechLayer] getName], not M9"
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is traced from scan_in through the SI pins and lockup latches
# to scan_out, across the buffers and inverters that repair put in, so a
# chain that is cut or crossed shows here.
proc scan_successor {net} {
    set seen {}
    set front [list $net]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set pin  [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {$pin eq "SI" && [string match SDFH* $cell]} {
                return [list flop $inst]
            }
            if {$pin eq "D" && [string match DLL* $cell]} {
                return [list latch $inst]
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} $cell]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend front [$out getNet]
                    }
                }
            }
        }
    }
    return {}
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$in_port eq "NULL" ? "NULL" : [$in_port getNet]}]
    set length 0
    set end ""
    while {$length <= [llength [$block getInsts]]} {
        lassign [scan_successor $net] kind object
        if {$kind eq "flop"} {
            incr length
            set net [[$object findITerm QN] getNet]
        } elseif {$kind eq "latch"} {
            set net [[$object findITerm Q] getNet]
        } else {
            set end $object
            break
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend faults "scan chain $chain ends at '$end', not at scan_out\[$chain\]"
    }
    lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > $scan_balance} {
    lappend faults "scan chains of $shortest to $longest flops differ by more than $scan_balance"
}
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        set excluded 0
        foreach pattern $scan_exclude {
            if {[string match $pattern [$inst getName]]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            incr plain
        }
    }
}
if {$plain} {
    lappend faults "$plain flops outside the scan chains"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "Floorplan check of %s: core %.2f x %.2f um, utilization %.1f%%, %d macros, chains %d to %d flops" \
          $::env(CHECK_DEF) $core_width $core_height [expr {100 * $utilization}] [llength $macros] $shortest $longest]
if {[llength $faults]} {
    foreach fault $faults {
        puts "FAIL: $fault"
    }
    exit 1
}
puts "PASS"
