# ---------------------------------------------------------------------------
# image_routed.tcl   Layout picture of the routed tile from its DEF
# ---------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The grid and the fillers hide the cells and signal wires, so they are
# dropped from this read-only copy.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        odb::dbSWire_destroy $swire
    }
}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

save_image -width 450 $::env(IMAGE_FILE)
