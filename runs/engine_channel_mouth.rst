Engine global route: spine cells in the east channel's mouth
============================================================

The first global route of the engine (reserves of 50% on M2 and M3 and 30%
above) overflowed badly, and repair on its wires could not recover setup::

   overflow  2,042 gcell edges, then 1,837 after repair
   setup     -81.3 ps, TNS -395 ps at SS after repair

The congestion map put the overflow at the west end of the 10 um east
channel, where the placer had spread spine cells into the first 30 um of the
channel. The nets from the spine station to ``u_tile_se``'s ``casc_in_`` pins
then detoured by about 170 um around them. Lowering the reserves to 30% on
M2 and M3 and 20% above cut the overflow to 646 edges but left setup at
-13.3 ps before repair. Clearing the channel's mouth as well brought the
overflow to 27 edges.

The clock-tree stage now blocks the east channel during one legalization, so
that those cells move into the spine, and the reserves stay at 30% and 20%.
With both, the routed engine met timing (runs E2 and E3, 0 router
violations).

.. table:: Before and after

   ===================  ==============  ==============
   Figure               Before (E1)     After (E3)
   ===================  ==============  ==============
   Overflow (edges)     2,042           20 over reserve, 0 over tracks
   Setup WNS (SS)       -81.3 ps        +17.1 ps
   Hold WNS (FF)        +11.6 ps        +10.4 ps
   Router violations    not routed      0
   ===================  ==============  ==============

The channel's blockage belongs in global placement rather than behind the
clock tree; it stands in ``flow/sparse_engine/cts.tcl`` for now.
