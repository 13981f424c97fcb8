# ---------------------------------------------------------------------------
# detail_place.tcl   Design repair and legal placement
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal M2-M7

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
check_constrained $reports_dir/detail_place_constraints.rpt
repair_design -slew_margin 10 -cap_margin 10

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

write_stage
