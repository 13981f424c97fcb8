# ---------------------------------------------------------------------------
# image.tcl   Layout picture of a placed top from its DEF
# ---------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(IMAGE_DEF)

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
# The supply mesh covers the whole outline and hides the placement, so its
# wires are dropped from this read-only copy before the picture is drawn.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        odb::dbSWire_destroy $swire
    }
}

save_image -width 600 \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(IMAGE_FILE)
