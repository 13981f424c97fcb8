# ---------------------------------------------------------------------------
# grid.tcl   Macro halos and power straps of the tile
# ---------------------------------------------------------------------------
# The floorplan keeps M6 pins off the strap pairs, so both stages read these.

# ---------------------------------------------------------------------------
# Macro halos (um)
# ---------------------------------------------------------------------------
# Two x halos make the channel in front of each macro column's pins.
set macro_halo_x   2.16
set macro_halo_y   1.08

# ---------------------------------------------------------------------------
# Straps (um)
# ---------------------------------------------------------------------------
set rail_width     0.018

set m5_width       0.120
set m5_spacing     0.072
set m5_pitch       2.160
set m5_offset      1.080

set m6_width       0.288
set m6_spacing     0.096
set m6_pitch       4.320
set m6_offset      2.160
