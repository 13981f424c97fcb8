# ---------------------------------------------------------------------------
# routing_layers.tcl   Routing layers and track reserve of the top
# ---------------------------------------------------------------------------
# Global routing, detailed routing and the congestion map read these.

# The tiles close M1 to M6 over their area, so the spine and the channels
# carry every net below M7, and M7 alone crosses the tiles. M8 and M9 hold
# the supply mesh. The clock stays off M2 and M3, which the spine's cells
# crowd. M2 and M3 keep 30% of their tracks for detailed routing and the
# upper layers 20%. With 50% and 30% the spine's edges along the tiles ran
# 2,000 tracks over, and nets into the tiles' pins went round by 100 um.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
