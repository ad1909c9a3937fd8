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

write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(EQUIV_NETLIST)
