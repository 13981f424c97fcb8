# ---------------------------------------------------------------------------
# detail_place.tcl   Design repair and legal placement
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl

set_thread_count $::env(NUM_CORES)
estimate_parasitics -placement

# scan_en and test_mode are held by case analysis, so they are buffered only
# when asked; scan_en reaches every flop.
repair_design -case_ports
global_connect

detailed_placement
improve_placement
global_connect

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/detail_place_placement.rpt
check_constrained $::env(REPORTS_DIR)/detail_place_constrained.rpt
check_macros
check_supplies $::env(REPORTS_DIR)/detail_place_supplies

estimate_parasitics -placement
report_wns
report_tns

write_db  $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
