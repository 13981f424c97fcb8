# ---------------------------------------------------------------------------
# global_route.tcl   Global routing of the top and repair on its wires
# ---------------------------------------------------------------------------
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/routing_layers.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/tile_budgets.tcl

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
# Without -allow_congestion a route that ends in overflow stops the stage,
# so that detailed routing starts only from a clean global route.
global_route -congestion_report_file $reports_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_slacks $reports_dir/global_route_timing_before.rpt

# ---------------------------------------------------------------------------
# Repair on routed parasitics
# ---------------------------------------------------------------------------
# Margins in ps. Detailed routing and extraction took up to 15 ps more from
# the engine's cascade input paths, which the setup margin keeps in hand.
# Hold: the repair pads every endpoint that meets hold only narrowly,
# against coupling and variation, whenever its margin is zero or more; with
# a margin of 5 ps one call on release 1.3's top inserted 2,845 buffers for
# 32 endpoints under the margin, 30 of which met hold (crosstalk closure
# record, section 6). The crosstalk terms already charge each early edge with
# what its switching neighbours take from it, so the repair here mends only
# endpoints that miss hold: its margin lies just under zero. The routed ECO
# (eco.tcl) then buffers register inputs that routing leaves under its hold
# target, on the extracted wires.
set setup_margin 15
set hold_margin  -0.01
set share_margin 5

global_route -start_incremental
set scan_enable_pin [get_pins {scan_enable_q*/QN}]
unset_case_analysis $scan_enable_pin
repair_design
set_case_analysis 1 $scan_enable_pin
apply_tile_budgets $::env(TILE_SDC) $reports_dir/tile_budgets_global_route.rpt $share_margin $share_margin
repair_timing -setup -setup_margin $setup_margin
source $::env(FLOW_COMMON)/hold_cells.tcl
repair_hold_with_delay_cells $hold_margin [get_ports {reg_*} -filter "direction == input"] \
    [get_ports {reg_*} -filter "direction == output"]
remove_tile_budgets
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repair.rpt

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
set antennas [check_antennas -report_file $reports_dir/antenna_global_route.rpt]
puts "antenna violations after global route: $antennas"

check_placement -verbose -report_file_name $reports_dir/global_route_placement.rpt
check_constrained $reports_dir/global_route_constrained.rpt
check_supplies $reports_dir/global_route_supplies

estimate_parasitics -global_routing
report_corner_slacks $reports_dir/global_route_timing.rpt

write_db $::env(STAGE_OUT)
write_guides $stage_stem.guide
