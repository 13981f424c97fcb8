# ---------------------------------------------------------------------------
# load.tcl   Open the top's netlist or stage database
# ---------------------------------------------------------------------------
# The floorplan starts from the netlist and every later stage from the
# database of the one before, which already holds the LEF data.
if {[file extension $::env(STAGE_IN)] eq ".odb"} {
    source $::env(FLOW_COMMON)/load.tcl
} else {
    source $::env(FLOW_COMMON)/checks.tcl

    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEF) {
        read_lef $lef
    }
    read_lef $::env(TILE_LEF)
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_verilog $::env(STAGE_IN)
    link_design $::env(DESIGN_NAME)

    read_sdc_strict $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

set db          [ord::get_db]
set block       [ord::get_db_block]
set tech        [$db getTech]
set dbu         [$block getDbUnitsPerMicron]
set reports_dir $::env(REPORTS_DIR)

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
proc write_stage {} {
    write_db $::env(STAGE_OUT)
    write_def [file rootname $::env(STAGE_OUT)].def
}
