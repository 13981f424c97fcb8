Tile macro pins off the M4 track grid
=====================================

The first detailed route of the tile stopped in pin access::

   [ERROR DRT-0073] No access point for ... (428 pins of the four south macros)

The floorplan put the south macro row on the core's lower edge
(y = 1.080 um). The macros' pins lie on M4, whose tracks run at a 48 nm pitch
from the die origin, and at that height every pin sat half a pitch (24 nm)
between two tracks. The north row happened to land on the grid.

``flow/sparse_tile/floorplan.tcl`` now places each macro row so that its pin
centres fall on M4 tracks, which moved the south row to y = 1.104 um. The
placement figures were unchanged within noise (setup +34.1 ps, hold -6.5 ps
at detailed placement, ideal clocks), and the route went through.

.. table:: Before and after

   ======================  ==================  ==================
   Figure                  Before              After
   ======================  ==================  ==================
   South macro row y       1.080 um            1.104 um
   Detailed route          stopped, DRT-0073   0 violations
   ======================  ==================  ==================
