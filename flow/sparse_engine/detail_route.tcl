# ---------------------------------------------------------------------------
# detail_route.tcl   Detailed routing of the top on the global guides
# ---------------------------------------------------------------------------
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/routing_layers.tcl

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
# Vias onto the cells' M1 pins stay inside the pin shapes, which keeps the
# M1 of neighbouring pins clear.
detailed_route \
    -output_drc               $reports_dir/detail_route_drc.rpt \
    -bottom_routing_layer     M2 \
    -top_routing_layer        M7 \
    -via_in_pin_bottom_layer  M1 \
    -via_in_pin_top_layer     M1 \
    -verbose                  1

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# The router cures what it finds with bridges and repeaters. The kit's LEF
# states no antenna rules, so the count is expected to stay 0, and a rule
# added later stops the stage here.
set antennas [check_antennas -report_file $reports_dir/antenna_detail_route.rpt]
puts "antenna violations after detailed route: $antennas"
if {$antennas > 0} {
    error "$antennas antenna violations left after detailed routing"
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check_placement -verbose -report_file_name $reports_dir/detail_route_placement.rpt
check_supplies $reports_dir/detail_route_supplies

write_db $::env(STAGE_OUT)
