# ---------------------------------------------------------------------------
# global_route.tcl   Congestion outlook of the placed top
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
# M8 and M9 carry only the supply mesh. M1 is left to the cells' own pins.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M3 0.50
set_global_routing_layer_adjustment M4-M7 0.30

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
global_route \
    -congestion_iterations    30 \
    -congestion_report_file   $reports_dir/global_route_congestion.rpt \
    -allow_congestion \
    -verbose

estimate_parasitics -global_routing
report_wns > $reports_dir/global_route_timing.rpt
report_tns >> $reports_dir/global_route_timing.rpt

write_guides [file rootname $::env(STAGE_OUT)].guide
write_stage
