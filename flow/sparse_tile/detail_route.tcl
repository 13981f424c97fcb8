# ---------------------------------------------------------------------------
# detail_route.tcl   Detailed routing on the global guides
# ---------------------------------------------------------------------------
source [file dirname [info script]]/load_corners.tcl

set_thread_count $::env(NUM_CORES)
source [file dirname [info script]]/routing_layers.tcl
set reports $::env(REPORTS_DIR)

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
# Vias onto the cells' M1 pins stay inside the pin shapes, which keeps the
# M1 of neighbouring pins clear.
detailed_route \
    -output_drc $reports/detail_route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M6 \
    -via_in_pin_bottom_layer M1 \
    -via_in_pin_top_layer M1 \
    -verbose 1

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
set antennas [check_antennas -report_file $reports/antenna_detail_route.rpt]
puts "antenna violations after detailed route: $antennas"

check_placement -verbose -report_file_name $reports/detail_route_placement.rpt
check_supplies $reports/detail_route_supplies

write_db $::env(STAGE_OUT)
