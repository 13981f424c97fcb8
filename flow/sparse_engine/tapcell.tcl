# ---------------------------------------------------------------------------
# tapcell.tcl   Row cuts around the tiles, taps and end caps
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
# The halo keeps the top's cells one site row clear of the tile edge, so the
# tile pins on the spine side stay reachable on M2 and M3.
tapcell \
    -distance       25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   1.080 \
    -halo_width_y   0.540

write_stage
