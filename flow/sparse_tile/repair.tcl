# ---------------------------------------------------------------------------
# repair.tcl   Setup and hold repair behind the clock tree
# ---------------------------------------------------------------------------
source [file dirname [info script]]/load_corners.tcl

set_thread_count $::env(NUM_CORES)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Margins (ps)
# ---------------------------------------------------------------------------
# Routing and extraction usually give setup back, so its margin is small.
# Hold: this estimate reads FF hold 11.2 ps worse than the routed tile at the
# median of the endpoints behind hold buffers (release 1.1, make
# hold-movement), so 15 ps here is about 4 ps of routed slack, and the
# global-route pass aims at 20 on a closer estimate. A margin of 4 ps here
# (probe P4 of the recovery record) left the count of hold buffers as it was,
# since the global-route pass then added them, and cost the cascade inputs
# setup; 15 stays.
set setup_margin   10
set hold_margin    15

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Every port that switches meets a buffer. buffer_ports passes by inputs
# under case analysis. test_mode, held in each mode, switches between them,
# and scan_en switches in shift, so both get their buffers by hand.
buffer_ports -inputs -outputs
set test_mode_net [get_nets -of_objects [get_ports test_mode]]
insert_buffer -net [get_name $test_mode_net] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name test_mode_buffer -net_name test_mode_buffered
set scan_enable_net [get_nets -of_objects [get_ports scan_en]]
insert_buffer -net [get_name $scan_enable_net] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name scan_enable_buffer -net_name scan_enable_buffered

# Repair would take a lone buffer out again.
set_dont_touch [get_cells {test_mode_buffer* scan_enable_buffer*}]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
source $::env(FLOW_COMMON)/hold_cells.tcl
repair_hold_with_delay_cells $hold_margin [get_ports casc_in_*] {} -max_buffer_percent 30

# The func constraints hold scan_en low, so its paths to the SE pins and the
# clock gates' test enables are repaired for hold in a pass of their own,
# with the case lifted. Their setup is a shift-mode figure, which the func
# budget on scan_en would misstate, so setup from scan_en is set aside for
# the length of the pass.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
global_connect

detailed_placement
improve_placement
global_connect

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/repair_placement.rpt
check_constrained $::env(REPORTS_DIR)/repair_constrained.rpt
check_supplies $::env(REPORTS_DIR)/repair_supplies

estimate_parasitics -placement
report_corner_slacks $::env(REPORTS_DIR)/repair_timing.rpt

write_db  $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
