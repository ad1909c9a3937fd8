# ============================================================================
# eco2_survey.tcl    Nets, spares and trial route of change 3
# ============================================================================

set lib_corners {slow fast}
source flow/load.tcl

read_db $::env(ECO2_START_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef -corner slow $::env(ECO2_START_SPEF)
read_spef -corner fast $::env(ECO2_FAST_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

proc worst_through {pin kind scene} {
    set paths [find_timing_paths -through $pin -path_delay $kind -scene $scene -group_path_count 1]
    if {![llength $paths]} {
        return "-"
    }
    return [format %.1f [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
}

# ----------------------------------------------------------------------------
# Tapped nets
# ----------------------------------------------------------------------------

# Release 1.3's nets that take a new load, with the worst setup slack at SS
# and hold slack at FF of any path through their driver, in ps
set tapped {
    _001207_  "u_play.underrun, QN"
    _001082_  "u_ctrl.arm, QN"
    _001205_  "u_play.playing, QN"
    _047510_  "u_play.playing, D (playing_now with reset)"
    net6175   "write commit"
    _031001_  "ERRORS address, part"
    _031384_  "ERRORS address, part"
    _022174_  "write data bit 4"
    net6516   "core reset, complement"
    _031232_  "ERRORS select, complement"
    _047488_  "read bit 4, OR3 input complement"
    _038324_  "read bit 1, OR3 input"
    _031234_  "ID select"
    _039380_  "read bit 0, OR5 input A"
    _000647_  "u_status.error_count\[16\], QN (scan)"
    net329    "scan_en branch"
}
set centre_x [expr {277.56 * $dbu}]
set centre_y [expr {7.56 * $dbu}]
puts "Tapped net           Driver                       x (um)   y (um)   Loads  To ctrl (um)  Setup SS  Hold FF  Meaning"
foreach {name meaning} $tapped {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "survey: no net $name"
    }
    set driver [$net getFirstOutput]
    set inst   [$driver getInst]
    lassign [$inst getLocation] x y
    set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    puts [format "%-20s %-28s %8s %8s %6d %13s %9s %8s  %s" $name [[$inst getMaster] getName] [um $x] [um $y] \
              [expr {[llength [$net getITerms]] - 1}] [um $distance] [worst_through $pin max slow] \
              [worst_through $pin min fast] $meaning]
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A spare is unused while every input is on its cluster's tie nets.
puts ""
puts "Cluster  Unused spares"
foreach cluster {ctrl play ring tap fill} {
    set kinds [dict create]
    foreach inst [$block getInsts] {
        if {![string match spare_${cluster}_* [$inst getName]] || [string match *tielo* [$inst getName]]} {
            continue
        }
        set unused 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![string match spare_${cluster}_low_* [$net getName]]} {
                    set unused 0
                }
            }
        }
        if {$unused} {
            dict incr kinds [[$inst getMaster] getName]
        }
    }
    set text {}
    dict for {master count} $kinds {
        lappend text "$count [lindex [split $master _] 0]"
    }
    puts [format "%-8s %s" $cluster [join $text {, }]]
}

# ----------------------------------------------------------------------------
# Clock leaf of the spare flops
# ----------------------------------------------------------------------------

puts ""
set leaf [get_nets clknet_leaf_18_core_clk]
set arrivals {}
set slews {}
foreach pin [get_pins -of_objects $leaf -filter "direction == input"] {
    lappend arrivals [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max_rise]
}
set arrivals [lsort -real $arrivals]
puts [format "Leaf clknet_leaf_18_core_clk at SS: %d sinks, arrival %.1f to %.1f ps, slew up to %.1f ps" \
          [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [lindex [lsort -real $slews] end]]
foreach name {spare_ctrl_flop_0 u_status.error_count\[16\]\$_DFFE_PP_ u_status.error_count\[24\]\$_DFFE_PP_} {
    puts "Arrival at $name/CLK, FF (rise, early:late):"
    report_arrival -scene fast -digits 1 [get_pins $name/CLK]
}

# The ECO's own layout is surveyed without a trial.
if {[info exists ::env(ECO2_SURVEY_TRIAL)] && !$::env(ECO2_SURVEY_TRIAL)} {
    exit
}

# ----------------------------------------------------------------------------
# Trial route of the changed nets
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_global_routing_layer_adjustment M6 $over_macro_adjustment
global_route -start_incremental
source flow/eco2_edit.tcl
source flow/eco2_patch.tcl
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $::env(ECO2_SURVEY_DIR)/congestion.rpt
puts ""
puts "Trial route: [dict size $touched] nets routed anew"

# Peak usage of the gcells under each changed net's guides
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc gcell_index {values value} {
    set index 0
    foreach start $values {
        if {$start > $value} {
            break
        }
        incr index
    }
    return [expr {max(0, $index - 1)}]
}
puts "Net                  Guides  Guide length (um)  Peak gcell use"
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set length 0
    set peak 0.0
    set count 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [$guide getLayer]
        incr count
        set length [expr {$length + max([$box dx], [$box dy])}]
        set column [gcell_index $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]]
        set row    [gcell_index $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]]
        set capacity [$grid getCapacity $layer $column $row]
        if {$capacity > 0} {
            set peak [expr {max($peak, double([$grid getUsage $layer $column $row]) / $capacity)}]
        }
    }
    puts [format "%-20s %6d %18s %14.0f%%" $name $count [um $length] [expr {100 * $peak}]]
}

# ----------------------------------------------------------------------------
# Timing of the changed paths on the trial route
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
puts ""
foreach {scene kind} {slow max fast min} {
    foreach pin {spare_ctrl_flop_0/D spare_ctrl_flop_0/SI u_status.error_count\[24\]\$_DFFE_PP_/SI
                 u_ctrl.axil_rdata\[0\]\$_DFFE_PP_/D u_ctrl.axil_rdata\[1\]\$_DFFE_PP_/D
                 u_ctrl.axil_rdata\[4\]\$_DFFE_PP_/D} {
        set paths [find_timing_paths -to [get_pins $pin] -path_delay $kind -scene $scene -group_path_count 1]
        puts [format "Trial %-4s %-5s %-40s slack %8.1f ps" $kind $scene $pin [get_property [lindex $paths 0] slack]]
    }
}
report_checks -path_delay max -scene slow -to [get_pins spare_ctrl_flop_0/D] -fields {slew cap fanout} -digits 1
report_checks -path_delay max -scene slow -to [get_pins u_ctrl.axil_rdata\[4\]\$_DFFE_PP_/D] -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
