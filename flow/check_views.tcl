# ============================================================================
# check_views.tcl    Flat port timing of the routed block
# ============================================================================

set lib_corners $::env(VIEW_CORNER)
source flow/load.tcl

read_db $build_dir/final/$design.odb
set ::clock_tree_built 1

# Constraints as the timing views see them, without the input driving
# cell, so that every port edge is ideal unless set below. The port
# delays are left out too: each port is timed from a clock edge below.
set source [open $func_sdc]
set lines [split [read $source] \n]
close $source
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*set_(driving_cell|input_delay|output_delay)\M} $line]} {
        incr dropped
    } else {
        lappend kept $line
    }
}
if {$dropped == 0} {
    error "$func_sdc has no driving cell or port delay to leave out"
}
set flat_sdc [file rootname $::env(FLAT_REPORT)].sdc
set target [open $flat_sdc w]
puts -nonewline $target [join $kept \n]
close $target

read_sdc $flat_sdc
read_spef $build_dir/final/$design.spef

# ----------------------------------------------------------------------------
# Port edges
# ----------------------------------------------------------------------------

# Every data input starts at a rising ctrl_clk edge. Those edges are also
# core_clk edges, so each check counts from time zero whichever clock
# captures. Outputs keep no delay, and their paths are read as
# unconstrained arrivals from each clock edge.
set data_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {core_clk ctrl_clk}} {
        continue
    }
    lappend data_inputs $port
}
set_input_delay 0 -clock ctrl_clk $data_inputs

set slew $::env(FLAT_SLEW)
set_input_transition $slew [all_inputs]

set report [open $::env(FLAT_REPORT) w]
puts $report "corner $lib_corners"
puts $report "input_transition_ps $slew"
foreach line $kept {
    if {[regexp {^set_load\s+(\S+)\s+\[all_outputs\]} $line -> load]} {
        puts $report "output_load_ff $load"
    }
    if {[regexp {^set_timing_derate\s+-(early|late)\s+(\S+)\s+-cell_delay\s*$} $line -> bound factor]} {
        puts $report "cell_derate $bound $factor"
    }
}

proc ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The margin of a check is the data delay less the capture clock's
# arrival, plus the register's own setup or hold time. For the reset
# ports the capture arrival counts, although their bound ignores it.
foreach port $data_inputs {
    set name [get_full_name $port]
    puts $report "port input $name"
    foreach data_edge {rise fall} {
        foreach {check delay} {setup max hold min} {
            set worst [dict create]
            foreach end [find_timing_paths -${data_edge}_from $port -path_delay $delay \
                             -group_path_count 100000 -endpoint_path_count 1] {
                if {[$end is_unconstrained]} {
                    continue
                }
                set clock [get_name [$end target_clk]]
                set capture [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
                set latency [expr {[$end target_clk_arrival] - [$end target_clk_time]}]
                if {$check eq "setup"} {
                    set margin [expr {[$end data_arrival_time] - $latency + [$end margin]}]
                } else {
                    set margin [expr {$latency - [$end data_arrival_time] + [$end margin]}]
                }
                set key "$clock $capture"
                if {![dict exists $worst $key] || $margin > [dict get $worst $key]} {
                    dict set worst $key $margin
                }
            }
            dict for {key margin} $worst {
                puts $report "check $name $key $check $data_edge [ps $margin]"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# Both clocks fall at half their period.
foreach port [all_outputs] {
    set name [get_full_name $port]
    puts $report "port output $name"
    foreach clock {core_clk ctrl_clk} {
        set period [get_property [get_clocks $clock] period]
        foreach {launch edge_time} [list rise 0.0 fall [expr {$period / 2.0}]] {
            foreach data_edge {rise fall} {
                foreach {bound delay} {late max early min} {
                    set ends [find_timing_paths -${launch}_from [get_clocks $clock] -${data_edge}_to $port \
                                  -path_delay $delay -unconstrained -group_path_count 1 -endpoint_path_count 1]
                    foreach end $ends {
                        set arrival [expr {[ps [$end data_arrival_time]] - $edge_time}]
                        puts $report "delay $name $clock $launch $bound $data_edge [format %.3f $arrival]"
                    }
                }
            }
        }
    }
}

puts $report "end"
close $report
