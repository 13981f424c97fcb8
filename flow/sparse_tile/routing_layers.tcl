# ---------------------------------------------------------------------------
# routing_layers.tcl   Routing layers and track reserve of the tile
# ---------------------------------------------------------------------------
# Global routing, detailed routing and the congestion map read these.

# Signals on M2 to M6, clocks on M4 to M6, where the tree's wire values were
# taken. M2 to M5 keep a quarter of their tracks for detailed routing. M6
# keeps a fifth: with a quarter, one gcell edge at the mouth of the south
# index macro's pins ended one track over.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6    0.20
