# ============================================================================
# scan_enable.tcl    scan_en distribution at the shift clock
# ============================================================================

set lib_corners {slow fast}
source flow/load.tcl

read_db $::env(SCAN_EN_DB)
read_sdc constraints/hanley_ref.shift.sdc
source $platform_dir/setRC.tcl
foreach corner $lib_corners {
    read_spef -corner $corner $::env(SCAN_EN_SPEF)
}
set_propagated_clock [all_clocks]

# Both modes hold scan_en by case analysis, so no constraint times it. Here
# it is released and launched at a rising edge of the shift clock at the
# pin, as a tester or the SoC's test controller would switch it.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports scan_en]

# ----------------------------------------------------------------------------
# Reach and slack
# ----------------------------------------------------------------------------

set sinks [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"]
puts [format "scan_en: %d pins on the net at the port" [llength $sinks]]

foreach {corner kind} {slow max fast max slow min fast min} {
    report_checks -from [get_ports scan_en] -path_delay $kind -corner $corner -format end -group_path_count 3
    report_checks -from [get_ports scan_en] -path_delay $kind -corner $corner -fields {fanout cap slew}
}

# The worst path over every clock group: the sinks are captured by both
# clocks, and each group has its own worst path.
foreach {corner kind} {slow max fast max slow min fast min} {
    set path ""
    foreach candidate [find_timing_paths -from [get_ports scan_en] -path_delay $kind -corner $corner \
                           -group_path_count 1 -endpoint_path_count 1] {
        if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
            set path $candidate
        }
    }
    if {$path eq ""} {
        error "No timed path from scan_en at the $corner corner"
    }
    puts [format "FIGURE scan_en_%s_%s_slack_ns %.3f (endpoint %s)" $kind $corner \
              [expr {[get_property $path slack] / 1000.0}] [get_full_name [get_property $path endpoint]]]
}
