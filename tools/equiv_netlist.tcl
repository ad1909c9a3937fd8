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

write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $::env(EQUIV_NETLIST)
