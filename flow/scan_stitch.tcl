# ============================================================================
# scan_stitch.tcl    Stitch the scan flops into balanced chains by place
# ============================================================================

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Flops of one clock follow each other in a serpentine over vertical bands,
# ctrl_clk first, so that at most one chain changes clock.
set band [expr {20 * $dbu}]
set order {}
foreach clock {ctrl_clk core_clk} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set column [expr {$x / $band}]
        set rank [expr {$column % 2 ? -$y : $y}]
        lappend flops [list $column $rank [$inst getName] $clock]
    }
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]] {
        lappend order [lrange $flop 2 3]
    }
}

set total [llength $order]
if {$total < $scan_chains} {
    error "Only $total scan flops for $scan_chains chains"
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# scan_out is tied low in the RTL. Its ports leave the tie cells here and
# later take the last flop of each chain.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {[$out_port getNet] ne "NULL"} {
        $out_port disconnect
    }
}
remove_unloaded_ties

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set lockup_master [$db findMaster $lockup_cell]
set report [open $build_dir/global_place/scan_chains.txt w]
set lockups 0
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set last [expr {($chain + 1) * $total / $scan_chains}]

    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set source_net [$in_port getNet]
    if {$source_net eq "NULL"} {
        set source_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $source_net
    }
    set source_clock ""
    set source_inst ""

    for {set index $first} {$index < $last} {incr index} {
        lassign [lindex $order $index] name clock
        set inst [$block findInst $name]

        # A lockup latch, open while the launching clock is low, holds the
        # data for half a cycle where the chain changes clock.
        if {$source_clock ne "" && $clock ne $source_clock} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            lassign [$source_inst getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D]   connect $source_net
            [$latch findITerm CLK] connect [[$source_inst findITerm CLK] getNet]
            # The latch's output net takes a name of its own, since a netlist
            # reader refuses a net and a cell of one name.
            set source_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $source_net
            puts $report "$chain lockup [$latch getName]"
            incr lockups
        }

        [$inst findITerm SI] connect $source_net
        puts $report "$chain [expr {$index - $first}] $name $clock"

        set source_net [[$inst findITerm QN] getNet]
        if {$source_net eq "NULL"} {
            set source_net [odb::dbNet_create $block "scan_chain_${chain}_$index"]
            [$inst findITerm QN] connect $source_net
        }
        set source_clock $clock
        set source_inst $inst
    }

    [$block findBTerm "scan_out\[$chain\]"] connect $source_net
    set first $last
}
close $report

global_connect
puts "Scan stitch: $total flops in $scan_chains chains, $lockups lockup latches"
