# ============================================================================
# synth.tcl    gatesyn script for hanley_ref on ASAP7
# ============================================================================
#
# gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..

lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

# The first library sets the units (ps, fF), so the macros come last.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x128.lib

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram7_256x256.lef
read_lef $lef_dir/fakeram_256x128.lef

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and the layout swaps every flop for an SDFH
# after the floorplan, so only the DFFHQN family may be mapped.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* ICG*}

# Clock gates: the root gates that the RTL instantiates, and the leaf gates
# that synthesis infers
unset_dont_use ICGx4_ASAP7_75t_SL
unset_dont_use $::env(CLOCK_GATE_CELL)

# SLVT counts as larger, to keep its share of cells down. Synthesis aims
# at 96% of the period, because placement timed the rotation adder of u_play
# 17 to 25 ps slower than the estimate of synthesis.
set_layout_estimate -figures [list leak_price $::env(SLVT_PRICE) aim 0.96]

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the sign-off rtl check and equivalence can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells $::env(CLOCK_GATE_CELL)

# LEAF_GATES=off builds the ungated netlist that the gating check must refuse.
if {$::env(LEAF_GATES) eq "off"} {
    set_clock_gating -off
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

# Assertions are for simulation only.
read_rtl -top hanley_ref -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/hanley_ref.v
write_hints   $out_dir/hints

report_results              > $out_dir/results.rpt
report_cell_usage           > $out_dir/cells.rpt
report_design_area          > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record       $out_dir/registers.tsv

# ----------------------------------------------------------------------------
# Pipeline register names
# ----------------------------------------------------------------------------

# Synthesis names the bits of the schedule and retire pipelines, arrays of
# structs, by stage, unit and field bit (retire[5][0][8]). The sign-off RTL
# reader flattens each stage into one word with unit 0 in its high bits
# (retire[5][17]), and numbers the units of schedule_valid the same way, so
# these cells are renamed to its form. The register record and the ladders of
# the hints keep the source names beside the new ones.

set arrays {schedule retire schedule_valid}
set netlist_file $out_dir/hanley_ref.v
set channel [open $netlist_file]
set netlist [read $channel]
close $channel

set found [dict create]
foreach {cell name indexes} [regexp -all -inline \
        {u_fft\.([a-z_]+)((?:\[[0-9]+\]){2,3})\$} $netlist] {
    if {$name in $arrays} {
        dict set found $cell [list $name {*}[regexp -all -inline {[0-9]+} $indexes]]
    }
}

# Units and field width of each array, from the kept bits
foreach name $arrays {
    dict set units $name 0
    dict set width $name 1
    dict set stages $name {}
}
dict for {cell place} $found {
    lassign $place name stage unit bit
    if {$bit eq ""} { set bit 0 }
    dict set units $name [expr {max([dict get $units $name], $unit + 1)}]
    dict set width $name [expr {max([dict get $width $name], $bit + 1)}]
    if {$stage ni [dict get $stages $name]} { dict lappend stages $name $stage }
}

# Every bit must be there, or the flat index would shift.
foreach name $arrays {
    set bits 0
    dict for {cell place} $found { if {[lindex $place 0] eq $name} { incr bits } }
    set expected [expr {[llength [dict get $stages $name]] * [dict get $units $name] * [dict get $width $name]}]
    if {$bits == 0 || $bits != $expected} {
        error "u_fft.$name: $bits register bits, $expected expected"
    }
}

set renames {}
dict for {cell place} $found {
    lassign $place name stage unit bit
    if {$bit eq ""} { set bit 0 }
    set flat [expr {([dict get $units $name] - 1 - $unit) * [dict get $width $name] + $bit}]
    lappend renames $cell "u_fft.$name\[$stage\]\[$flat\]\$"
}

foreach file [list $netlist_file $out_dir/registers.tsv \
        $out_dir/hints/ladder.txt $out_dir/stages/ladder.txt] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set channel [open $file.renamed w]
    puts -nonewline $channel [string map $renames $text]
    close $channel
    file rename -force $file.renamed $file
}
puts "Renamed [dict size $found] pipeline register bits to the RTL reader's names"
