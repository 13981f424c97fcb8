# ---------------------------------------------------------------------------
# load.tcl   Open a stage database with libraries and constraints
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/checks.tcl

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_sdc_strict $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
