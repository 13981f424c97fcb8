# ---------------------------------------------------------------------------
# eco_route.tcl   Options of laypnr's detailed_route for the IDENT ECO
# ---------------------------------------------------------------------------
# Sourced by eco/ident_eco.tcl (ECO_ROUTE_SETTINGS, from tools.mk).
# OpenROAD's detailed_route has neither option; without this file the ECO
# routes with the plain command.
#
# laypnr loads the wires already in the design and moves them only to make
# way. With timing on, it also gives the nets that it routes their layers
# and spacing by slack, and so moved 24 wires of the start beside the
# ECO's cells on run S21's engine, against a goal of at most 100 rerouted
# nets in all (the ECO's own nets are 79). -no_timing routes the call as if
# no clock had a period. -first_nets routes the named nets first and lets
# them give way last; without timing they keep to their guides' layers and
# shun their neighbours (help detailed_route).
#
# eco_route_options NETS returns the words for detailed_route.
proc eco_route_options {nets} {
    return [list -no_timing -first_nets $nets]
}
