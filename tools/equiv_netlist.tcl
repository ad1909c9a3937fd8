# ============================================================================
# equiv_netlist.tcl    Placed netlist without scan outputs, for eqcheck
# ============================================================================

source flow/load.tcl
read_db $::env(EQUIV_DB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}

# Spare cells of a metal-only ECO take the names of the registers that they
# stand for, so that the checker pairs them at once (OLD=NEW ...).
if {[info exists ::env(EQUIV_RENAME)]} {
    foreach pair $::env(EQUIV_RENAME) {
        lassign [split $pair =] old new
        set inst [$block findInst $old]
        if {$inst eq "NULL" || ![$inst rename $new]} {
            error "equiv_netlist: $old could not be named $new"
        }
    }
}

write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $::env(EQUIV_NETLIST)
