# ============================================================================
# slack_gap.tcl    Own slack and path of listed endpoints, one corner
# ============================================================================

# One corner a run: several in one session time the cells wrongly.
set lib_corners $::env(GAP_CORNER)
source flow/load.tcl

read_db $::env(GAP_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
read_spef $::env(GAP_SPEF)
set_propagated_clock [all_clocks]

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

set check $::env(GAP_CHECK)
if {$check ni {max min}} {
    fail "GAP_CHECK is $check, not max or min"
}

set block      [ord::get_db_block]
set corner     [sta::cmd_corner]
set dbu        [$block getDefUnits]

# Sign-off names are plain; brackets in a pattern must be escaped.
proc endpoint_object {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    if {[string first / $name] < 0} {
        set object [get_ports -quiet $name]
        if {[llength $object] != 1} {
            set object [get_ports -quiet $pattern]
        }
    } else {
        set object [get_pins -quiet $pattern]
    }
    if {[llength $object] != 1} {
        fail "endpoint $name not found"
    }
    return $object
}

# ----------------------------------------------------------------------------
# Worst path to each endpoint
# ----------------------------------------------------------------------------

set source [open $::env(GAP_ENDPOINTS)]
set names {}
while {[gets $source line] >= 0} {
    if {$line ne ""} {
        lappend names [lindex [split $line \t] 0]
    }
}
close $source
if {![llength $names]} {
    fail "no endpoint in $::env(GAP_ENDPOINTS)"
}

set table [open $::env(GAP_TIMING) w]
puts $table [join {endpoint slack_ps startpoint cells wire_cap_ff total_cap_ff wire_um} \t]
foreach name $names {
    set object [endpoint_object $name]
    set worst ""
    foreach end [find_timing_paths -to $object -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        fail "no $check path to $name"
    }

    # Nets driven along the data path, from the startpoint to the endpoint
    set cells 0
    set wire_cap 0.0
    set total_cap 0.0
    set wire_length 0
    set points [get_property $worst points]
    set start [get_property [lindex $points 0] pin]
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        incr cells
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set wire_cap  [expr {$wire_cap + [$net wire_capacitance $corner max]}]
        set total_cap [expr {$total_cap + [$net capacitance $corner max]}]
        set db_net [$block findNet [get_full_name $net]]
        if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
            incr wire_length [[$db_net getWire] getLength]
        }
    }
    set slack [expr {[$worst slack] * 1e12}]
    puts $table [join [list $name [format %.3f $slack] [get_full_name $start] $cells \
                           [format %.3f [expr {$wire_cap * 1e15}]] [format %.3f [expr {$total_cap * 1e15}]] \
                           [format %.2f [expr {double($wire_length) / $dbu}]]] \t]
}
close $table
puts "Timed [llength $names] endpoints, $check paths at the $lib_corners corner"
