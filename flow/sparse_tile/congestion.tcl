# ---------------------------------------------------------------------------
# congestion.tcl   Routing congestion map of the repaired placement
# ---------------------------------------------------------------------------
# The layout tool draws no picture, so the open router routes the same
# placement with the same layers and track reserve, and its congestion map
# is written per gcell. The overflow that counts is the layout tool's own,
# in the global route log.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(MAP_DEF)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

source [file dirname [info script]]/routing_layers.tcl
global_route -allow_congestion

gui::dump_heatmap Routing $::env(MAP_CSV)
