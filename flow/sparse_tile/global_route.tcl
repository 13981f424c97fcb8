# ---------------------------------------------------------------------------
# global_route.tcl   Global routing and repair on its parasitics
# ---------------------------------------------------------------------------
source [file dirname [info script]]/load_corners.tcl

set_thread_count $::env(NUM_CORES)

source [file dirname [info script]]/routing_layers.tcl

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
# Without -allow_congestion a route that ends in overflow stops the stage,
# so that detailed routing starts only from a clean global route.
# The router writes its congestion report only where it finds congestion,
# so an old report is removed first.
set reports $::env(REPORTS_DIR)
file delete -force $reports/congestion.rpt $reports/congestion_repair.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_slacks $reports/global_route_timing_before.rpt

# ---------------------------------------------------------------------------
# Repair on routed parasitics
# ---------------------------------------------------------------------------
# The setup margin is smaller than behind the tree, since the wires are now
# known. Hold keeps 20 ps. On the endpoints behind hold buffers of release
# 1.1's routed tile (make hold-movement), FF hold slack moved from this
# estimate to the routed, extracted tile by +0.3 ps at the median, -9.1 ps at
# the 1st percentile and -14.7 ps at the 0.1st; and hold inside a tile reads
# 4 to 6 ps worse in flat timing than alone. 15 + 5 gives the 20. What
# moves further is repaired on the routed, extracted tile by eco.tcl.
set setup_margin   5
set hold_margin    20

# Port nets stay as they are. Setup repair here once took out the buffers
# behind 14 casc_in_data ports and left their logic on the port nets, which
# sign-off's port_buffers check refuses.
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
source $::env(FLOW_COMMON)/hold_cells.tcl
repair_hold_with_delay_cells $hold_margin [get_ports casc_in_*] {}
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# The kit's LEF has no antenna rules, so this count stays 0, and the router
# cures what it finds.
set antennas [check_antennas -report_file $reports/antenna_global_route.rpt]
puts "antenna violations after global route: $antennas"

check_placement -verbose -report_file_name $reports/global_route_placement.rpt
check_constrained $reports/global_route_constrained.rpt
check_supplies $reports/global_route_supplies

estimate_parasitics -global_routing
report_corner_slacks $reports/global_route_timing.rpt

write_db  $::env(STAGE_OUT)
write_guides [file rootname $::env(STAGE_OUT)].guide
