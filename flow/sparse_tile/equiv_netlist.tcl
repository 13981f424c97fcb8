# ---------------------------------------------------------------------------
# equiv_netlist.tcl   Netlist for equivalence, scan outputs removed
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl

# The RTL ties scan_out low, so the ports come off both sides of the proof.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(EQUIV_NETLIST)
