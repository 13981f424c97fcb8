Flat timing and the single rebudget
===================================

The tile was first closed on the plan's budgets (40% outside for
``casc_in_``, 70% for ``casc_out_``, 35% for the rest). Three flat runs of
``make flat-timing`` read both levels' netlists and parasitics, with the tile
SPEF read into each of the four instances.

Run F1 timed the routed tile inside a placed top whose parasitics were
estimated from placement, and failed at SS::

   func SS  setup -15.2 ps  u_tile_nw scan_out -> scan_out[4]

The placed top took 182 ps from the tile's edge to the engine's south pins,
against the engine's 470 ps port budget. The routed top (run F2) closed that
path, and F2 became the first flat timing with extracted parasitics on both
levels. It met everywhere, but the arrivals at the tiles' edges showed that
the plan's 35% for ``step_``, ``wr_`` and the control ports left the top's
spine wires too little. ``u_tile_ne`` saw its write data at 542 ps and
``u_tile_se`` its steps at 472 ps, and ``u_tile_nw`` its cascade input at
403 ps against a 377 ps budget.

The shares were moved once, from the F2 figures, and both levels were closed
again (tile from synthesis, top from its clock tree). The budget record
(``doc/budget_record.rst``) holds every group and instance.

.. table:: Shares outside the tile, before and after

   ==========  ============  ============
   Share       Before        After
   ==========  ============  ============
   casc_in     40% (377 ps)  44% (414 ps)
   casc_out    70% (660 ps)  70% (660 ps)
   step        35% (330 ps)  52% (490 ps)
   wr          35% (330 ps)  60% (565 ps)
   control     35% (330 ps)  73% (688 ps)
   ==========  ============  ============

.. table:: Flat worst slack over the engine (ps), setup / hold

   ==========  ==============  ==============  ==============
   Session     F1              F2 (before)     F3 (after)
   ==========  ==============  ==============  ==============
   func SS     -15.2 / 25.7    7.6 / 35.8      30.7 / 33.4
   func FF     148.1 / 1.1     163.6 / 6.6     161.5 / 10.4
   shift SS    6185.6 / 25.7   6106.3 / 35.8   6026.8 / 33.4
   shift FF    6488.5 / 1.1    6516.5 / 6.6    6480.4 / 10.4
   ==========  ==============  ==============  ==============

Left open: measured by the latest arrival over all ports of a group, rather
than by the worst path, three groups still exceed their new share in one
instance (``u_tile_nw`` ``casc_in_`` at 515 ps against 414 ps, ``u_tile_se``
``step_`` at 500 ps against 490 ps, ``u_tile_ne`` ``scan_out`` 702 ps outside
against 688 ps). Every path still has slack flat, but the tile's constraint
set does not bound those ports in those instances. The ``casc_in_`` case comes
from the north station's launch mux driving ``u_tile_nw`` combinationally and
must be closed in the top, since a larger share would starve the tile's
48-bit cascade add. The TT corner was not timed flat.
