# ---------------------------------------------------------------------------
# global_place.tcl   Timing-driven global placement and CI checks
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl

set_thread_count $::env(NUM_CORES)
global_placement -timing_driven -density 0.65

# Buffers and resized cells from the placer need their supplies.
global_connect

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check_constrained $::env(REPORTS_DIR)/global_place_constrained.rpt
check_macros
check_supplies $::env(REPORTS_DIR)/global_place_supplies 0

estimate_parasitics -placement
report_wns
report_tns

write_db      $::env(STAGE_OUT)
write_def     [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
