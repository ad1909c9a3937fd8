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
set scan_order_rises [dict create before 0 after 0]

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

# Arrival, centre and span of a leaf group, in ps and DBU
proc group_shape {members clock} {
    set xs {}
    set ys {}
    foreach member $members {
        lassign [place_of [lindex $member 1]] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set inst [lindex $members 0 1]
    set arrival [slow_arrival [get_pins [$inst getName]/CLK] $clock]
    set centre [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    return [list $arrival $centre $span]
}

proc walk_length {shapes order} {
    set length 0
    for {set k 1} {$k < [llength $order]} {incr k} {
        set length [expr {$length + [distance [lindex $shapes [lindex $order [expr {$k - 1}]] 1] \
                                              [lindex $shapes [lindex $order $k] 1]]}]
    }
    return $length
}

# Within each window of scan_order_window groups in stitched order, the
# groups go from the latest clock arrival to the earliest, so that shift
# data passes to an equally or earlier clocked flop. A window keeps its
# order where that lengthens the walk by more than its widest group's span.
# A chain's first group is clocked no later than the mean register
# arrival, from which the scan_in budget counts. A chain's last group stays
# the stitched one, which lies nearest its scan_out pin.
proc order_by_arrival {ranked clock chain_head {chain_tail 0}} {
    global scan_order_window scan_order_rises
    set shapes {}
    foreach group $ranked {
        lappend shapes [group_shape [lindex $group 1] $clock]
    }
    set count [llength $ranked]
    set order {}
    for {set start 0} {$start < $count} {incr start $scan_order_window} {
        set window {}
        for {set k $start} {$k < min($start + $scan_order_window, $count)} {incr k} {
            lappend window $k
        }
        set keyed [lmap member $window {list [lindex $shapes $member 0] $member}]
        set sorted [lmap entry [lsort -real -decreasing -index 0 $keyed] {lindex $entry 1}]
        if {$chain_head && $start == 0} {
            set mean [mean_clock_arrival $clock slow]
            if {[lindex $shapes [lindex $sorted 0] 0] > $mean} {
                set earliest [lindex $sorted end]
                set sorted [concat [list $earliest] [lrange $sorted 0 end-1]]
            }
        }
        set last [expr {$count - 1}]
        if {$chain_tail && [lindex $window end] == $last && [lindex $sorted end] != $last} {
            set sorted [concat [lsearch -all -inline -not -exact $sorted $last] [list $last]]
        }
        set before [concat [lrange $order end end] $window [lrange [list $k] 0 [expr {$k < $count ? 0 : -1}]]]
        set after  [concat [lrange $order end end] $sorted [lrange [list $k] 0 [expr {$k < $count ? 0 : -1}]]]
        set widest 0
        foreach member $window {
            set widest [expr {max($widest, [lindex $shapes $member 2])}]
        }
        if {[walk_length $shapes $after] - [walk_length $shapes $before] <= $widest} {
            lappend order {*}$sorted
        } else {
            lappend order {*}$window
        }
    }
    foreach pair [list [list before [lsort -integer $order]] [list after $order]] {
        lassign $pair name sequence
        for {set k 1} {$k < [llength $sequence]} {incr k} {
            if {[lindex $shapes [lindex $sequence $k] 0] > [lindex $shapes [lindex $sequence [expr {$k - 1}]] 0]} {
                dict incr scan_order_rises $name
            }
        }
    }
    return [lmap k $order {lindex $ranked $k}]
}

# Leaf groups of one clock's part, in stitched order, walked nearest first
proc regroup {flops {chain_head 0} {chain_tail 0}} {
    global block scan_order_by_arrival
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

    set ranked [lsort -real -index 0 $ranked]
    if {$scan_order_by_arrival} {
        set ranked [order_by_arrival $ranked [lindex $flops 0 2] $chain_head $chain_tail]
    }

    set order {}
    set here ""
    foreach group $ranked {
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
    set part_index 0
    foreach part $parts {
        incr part_index
        if {$position > 0} {
            set latch [$block findInst [dict get $lockup_names $chain]]
            lappend old_nets [[$latch findITerm D] getNet]
            [$latch findITerm D] disconnect
            [$latch findITerm D] connect $source_net
            set source_net [[$latch findITerm Q] getNet]
            puts $report "$chain lockup [$latch getName]"
            set previous_leaf ""
        }
        foreach inst [regroup $part [expr {$position == 0}] [expr {$part_index == [llength $parts]}]] {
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
if {$scan_order_by_arrival} {
    puts [format "Scan order: %d joins to a later-clocked group in stitched order, %d after ordering by arrival" \
              [dict get $scan_order_rises before] [dict get $scan_order_rises after]]
}
