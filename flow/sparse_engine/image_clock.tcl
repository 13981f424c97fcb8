# ---------------------------------------------------------------------------
# image_clock.tcl   Picture of the routed top's clock tree
# ---------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(IMAGE_DEF)

# Only the clock nets' wires, the clock cells and the tiles stay.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set clock_cell 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getNonDefaultRule] ne "NULL"} {
            set clock_cell 1
        }
    }
    if {!$clock_cell} {
        odb::dbInst_destroy $inst
    }
}

save_image -width 700 $::env(IMAGE_FILE)
