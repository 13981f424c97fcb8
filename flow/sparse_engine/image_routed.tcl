# ---------------------------------------------------------------------------
# image_routed.tcl   Layout picture of the routed top from its DEF
# ---------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(IMAGE_DEF)

# The M8 and M9 mesh covers the whole outline and hides the signal wires,
# so the supply wires are dropped from this read-only copy, and the fillers
# with them.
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

save_image -width 700 $::env(IMAGE_FILE)
