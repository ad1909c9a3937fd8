# ============================================================================
# scan_reorder.tcl    Regroup scan chains by clock leaf after the tree
# ============================================================================

# The chains were stitched by place before the tree existed, so three shift
# paths in four joined flops on different leaf nets, whose skew and
# derated clock branches needed thousands of delay cells for hold. Within
# each clock's part of a chain, the flops are now grouped by leaf net. The
# groups keep the stitched order, and each is walked nearest first from
# where the last one ended. Chain membership, lengths and the lockup latch
# stay as stitched.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Stitched chains
# ----------------------------------------------------------------------------

set stitched [dict create]
set lockup_names [dict create]
set source [open $build_dir/global_place/scan_chains.txt]
while {[gets $source line] >= 0} {
    lassign [split $line " "] chain index name clock
    if {$index eq "lockup"} {
        dict set lockup_names $chain $name
    } else {
        dict lappend stitched $chain [list $index $name $clock]
    }
}
close $source

proc place_of {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Leaf groups of one clock's part, in stitched order, walked nearest first
proc regroup {flops} {
    global block
    set groups [dict create]
    foreach flop $flops {
        lassign $flop index name
        set inst [$block findInst $name]
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict lappend groups $leaf [list $index $inst]
    }
    set ranked {}
    dict for {leaf members} $groups {
        set sum 0
        foreach member $members {
            incr sum [lindex $member 0]
        }
        lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
    }

    set order {}
    set here ""
    foreach group [lsort -real -index 0 $ranked] {
        set rest [lsort -integer -index 0 [lindex $group 1]]
        if {$here eq ""} {
            set here [place_of [lindex $rest 0 1]]
        }
        while {[llength $rest]} {
            set best 0
            set best_distance [distance $here [place_of [lindex $rest 0 1]]]
            for {set k 1} {$k < [llength $rest]} {incr k} {
                set d [distance $here [place_of [lindex $rest $k 1]]]
                if {$d < $best_distance} {
                    set best $k
                    set best_distance $d
                }
            }
            set inst [lindex $rest $best 1]
            lappend order $inst
            set here [place_of $inst]
            set rest [lreplace $rest $best $best]
        }
    }
    return $order
}

# Buffers and inverters that fed nothing but a moved scan input go, and so
# do nets that are left with a driver alone.
proc remove_unloaded {net} {
    global block
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [$net getFirstOutput]
        set next "NULL"
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm A] getNet]
                odb::dbInst_destroy $inst
            } else {
                $driver disconnect
            }
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

set report [open $build_dir/cts/scan_chains.txt w]
set cross_before 0
set cross_after 0
dict for {chain flops} $stitched {
    set flops [lsort -integer -index 0 $flops]
    set first_inst [$block findInst [lindex $flops 0 1]]
    set last_inst  [$block findInst [lindex $flops end 1]]
    set input_net  [[$first_inst findITerm SI] getNet]

    # The scan_out port's buffer is fed from the old last flop through
    # repair buffers and inverters, which may also feed logic. Only the port
    # buffer moves, so the path to it must hold an even number of inverters.
    set last_net [[$last_inst findITerm QN] getNet]
    set port_driver [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
    if {$port_driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$port_driver getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] has no port buffer"
    }
    set out_buffer_input [[$port_driver getInst] findITerm A]
    set net [$out_buffer_input getNet]
    set inversions 0
    while {$net ne $last_net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
            error "scan_out\[$chain\] is not buffered from the last flop of its chain"
        }
        if {[regexp {INV} [[[$driver getInst] getMaster] getName]]} {
            incr inversions
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$inversions % 2} {
        error "scan_out\[$chain\] is fed from the last flop through an odd number of inverters"
    }

    # Parts of one clock each
    set parts {}
    set part {}
    foreach flop $flops {
        if {[llength $part] && [lindex $flop 2] ne [lindex $part end 2]} {
            lappend parts $part
            set part {}
        }
        lappend part $flop
    }
    lappend parts $part
    if {[llength $parts] > 2 || ([llength $parts] == 2) != [dict exists $lockup_names $chain]} {
        error "Chain $chain has [llength $parts] clock parts and its lockup latch does not match"
    }

    # Old scan inputs come off first, so that no net is left half rewired.
    set old_nets {}
    set previous_leaf ""
    foreach flop $flops {
        set inst [$block findInst [lindex $flop 1]]
        set si [$inst findITerm SI]
        lappend old_nets [$si getNet]
        $si disconnect
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr cross_before
        }
        set previous_leaf $leaf
    }

    set source_net $input_net
    set position 0
    set previous_leaf ""
    foreach part $parts {
        if {$position > 0} {
            set latch [$block findInst [dict get $lockup_names $chain]]
            lappend old_nets [[$latch findITerm D] getNet]
            [$latch findITerm D] disconnect
            [$latch findITerm D] connect $source_net
            set source_net [[$latch findITerm Q] getNet]
            puts $report "$chain lockup [$latch getName]"
            set previous_leaf ""
        }
        foreach inst [regroup $part] {
            [$inst findITerm SI] connect $source_net
            puts $report "$chain $position [$inst getName] [lindex $part 0 2]"
            set source_net [[$inst findITerm QN] getNet]
            set leaf [[$inst findITerm CLK] getNet]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                incr cross_after
            }
            set previous_leaf $leaf
            incr position
        }
    }
    lappend old_nets [$out_buffer_input getNet]
    $out_buffer_input disconnect
    $out_buffer_input connect $source_net

    foreach net [lsort -unique $old_nets] {
        if {$net ne "NULL"} {
            remove_unloaded $net
        }
    }
}
close $report

puts "Scan reorder: shift paths across leaf nets $cross_before before, $cross_after after"
