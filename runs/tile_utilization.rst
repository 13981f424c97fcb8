Tile utilization with scan flip-flops
=====================================

The floorplan sized the tile's core from the synthesized area at 54%. The
floorplan check then read 57.9% at global placement::

   FAIL  utilization 57.9% ... window 48 to 55% at global placement

The scan swap, which follows the floorplan, replaces every DFFHQN flop with
the larger SDFH of the same drive, and 6,073 flops grew the standard-cell
area by about 440 um2 (3,796 to 4,238 um2).

``flow/sparse_tile/floorplan.tcl`` now counts each flop at the size of its
scan twin when it sizes the core. Utilization is defined, and checked, on the
placed tile with scan in and before the clock tree, because that is what the
floorplan controls. The clock tree, port buffers and hold buffers raise the
routed figure, which is reported beside it.

.. table:: Before and after

   ========================  ===================  ===================
   Figure                    Before               After
   ========================  ===================  ===================
   Core                      143.1 x 103.7 um     147.2 x 106.4 um
   Utilization, placed       57.9%                54.9%
   Setup WNS, routed (SS)    +15.5 ps             +11.5 ps
   ========================  ===================  ===================
