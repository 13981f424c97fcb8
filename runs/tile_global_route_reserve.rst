Tile global-route overflow at the index macro pins
==================================================

With 25% of M6 held in reserve, global routing of the tile left one track of
overflow on M6, at the mouth of the south index macro's pins, where the
cascade and write-data nets climb from the M4 pins over the inner macro
column. Detailed routing was not started on it.

The reserve on M6 was lowered to 20%. M6 carries only the crossing over the
inner macros and the straps, and the router used 23.8% of its tracks overall,
so the lower reserve costs nothing elsewhere.

.. table:: Before and after (routed tile, extracted, SS setup and FF hold)

   ===================  ===========  ===========
   Figure               Before       After
   ===================  ===========  ===========
   Overflow (tracks)    1 (M6)       0
   Setup WNS            +13.9 ps     +15.5 ps
   Hold WNS             +7.7 ps      +10.7 ps
   Router violations    0            0
   ===================  ===========  ===========
