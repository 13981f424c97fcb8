Tile sign-off after the rebudget
================================

After the single rebudget of the tile's port budgets (``doc/budget_record.rst``)
and the hold margin of 20 ps after global routing, the tile was re-closed
from synthesis (``make route-tile views-tile gds-tile``) and given to the
sign-off command in full (``make signoff-tile SIGNOFF_ARGS=--record``,
11 min 34 s)::

   PASS  slack        36 of 36 items passed
         setup/func/SS  0.003839 ns, casc_in_data[161] to u_cascade.g_sum[3].data_q[44]
         hold/func/FF   0.015322 ns
   PASS  clocks       port_skew/func/SS 10.3 ps (at most 47.2), slew/func/TT 29.5 ps (at most 60)
   PASS  ir           drop/VDD 0.185 %, drop/VSS 0.196 % (at most 1.5)
   PASS  power        62.26 mW on the run test=workload, mode func, corner TT
   PASS  drc          ran 258 rules
   PASS  lvs          0 shorts, 0 of 35803 nets open
   SIGNOFF PASS sparse_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The worst setup path is the cascade add from the ``casc_in_`` pins, which
now gets 56% of the period inside the tile after the rebudget moved
``casc_in_`` from 40% to 44% outside. It meets by 3.8 ps.

.. table:: Before (first whole run) and after

   ======================  ===========  ===========
   Figure                  Before       After
   ======================  ===========  ===========
   Setup slack (SS)        +25.1 ps     +3.8 ps
   Hold slack (FF)         -2.0 ps      +15.3 ps
   Cells (synthesis)       25,528       25,507
   Cell area               4,820 um2    4,966 um2
   Power (workload, TT)    62.0 mW      62.3 mW
   IR drop (worst rail)    0.21%        0.20%
   Verdict                 FAIL         PASS
   ======================  ===========  ===========

Timing through the macros and the power of the macros rest on the abstract
SRAM model (typical view only) and are estimates. The fakeram macros have no
layout, so the DRC and LVS of the tile take them as their LEF pins.
