# ---------------------------------------------------------------------------
# global_place.tcl   Timing-driven global placement and CI checks
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl

set_thread_count $::env(NUM_CORES)

# Timing weights the nets, but the buffers and sizes of the placer's own
# repair passes are not kept: in release 1.1 they left 1,343 setup rebuffers
# in the routed tile. Without them (probe P5 of the recovery record) the tile
# held 822 fewer rebuffers, 382 more slew and load buffers from design repair
# and 228 more hold buffers, 209 cells fewer in all, and met setup as before.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.65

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
