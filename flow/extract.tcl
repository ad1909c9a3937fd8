# ============================================================================
# extract.tcl    Extraction of a routed DEF by OpenROAD's extractor
# ============================================================================

# The route stage's own extraction gave about 10% more wire capacitance than
# OpenROAD's extractor with the same rules, and the flow then read hold at
# FF up to 9.2 ps better than the sign-off on short paths (run 98). A stage
# that times hold against the sign-off's floor reads this extraction
# instead: the kit's rules, the platform's via resistances, one corner.

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# setRC.tcl gives the vias' resistance in kilo-ohms for the estimates; the
# extractor takes it from the technology's layers, in ohms.
set tech [ord::get_db_tech]
set vias 0
set source [open $platform_dir/setRC.tcl]
while {[gets $source line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms]} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "extract: via layer $name of setRC.tcl is not in the technology"
        }
        $layer setResistance [expr {$kohms * 1000.0}]
        incr vias
    }
}
close $source
if {$vias == 0} {
    error "extract: no via resistance in $platform_dir/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $vias via layers, wrote $::env(EXTRACT_SPEF)"
