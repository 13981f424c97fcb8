First whole sign-off of the tile
================================

The routed tile (floorplan sized with scan flops, M6 reserve 20%) was given
to the sign-off command in full (``make signoff-tile SIGNOFF_ARGS=--record``,
14 min 26 s). Every check but one passed::

   FAIL  slack        32 of 36 items passed, 183 s
         fail hold/func/FF: -0.002037 ns (at least 0), wr_data[7] to
              g_write_port[0].value_word_q[7]$_DFF_P_/D; 1 of 12726 endpoints miss
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           drop/VDD 0.176 %, drop/VSS 0.209 % (at most 1.5)
   PASS  power        62.0 mW on the workload
   PASS  clocks       10 of 10 items passed
   SIGNOFF FAIL sparse_tile (not signed off): 26 passed; failed: slack

The one hold miss is on an input port, whose minimum input delay is zero,
into a write-port register. The flow repaired hold after global routing with
a 10 ps margin at FF, and the detailed route and the sign-off extraction took
a little more than that from this path.

The hold margin of the repair after global routing was raised to 20 ps in
``flow/sparse_tile/global_route.tcl``. The next whole run of the tile follows
the rebudget, which re-closes the tile anyway.

.. table:: Figures of this run (recorded in runs/signoff.csv)

   ======================  ===========
   Figure                  Value
   ======================  ===========
   Setup slack (SS)        +25.1 ps
   Hold slack (FF)         -2.0 ps
   Cells (synthesis)       25,528
   Cell area               4,820 um2
   Core                    15,654 um2
   Power (workload)        62.0 mW
   IR drop (worst rail)    0.21%
   DRC, LVS                pass
   ======================  ===========

Timing through the macros rests on their typical-only views and is an
estimate.
