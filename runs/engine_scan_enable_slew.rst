Engine scan-enable tree and slew
================================

The sign-off command's electrical check failed on the first routed engine
(run E2) while slack and clocks passed::

   fail  one net of the scan_en tree, 46 pins, 381 ps slew against 320 ps

The functional SDC holds ``scan_en`` low by case analysis, so the design
repair after the clock tree took the scan-enable net for a constant and left
it unbuffered past the first level. The repair stage now lifts that case
analysis around ``repair_design`` alone and sets it again before timing
repair. The scan-enable tree came out with 13 levels, 531 buffers and a
fanout of at most 64.

.. table:: Before and after

   ======================  =============  =============
   Figure                  Before (E2)    After (E3)
   ======================  =============  =============
   Worst scan_en slew      381 ps         within limit
   electrical              FAIL           PASS
   Setup WNS (SS)          +20.1 ps       +17.1 ps
   Hold WNS (FF)           +6.6 ps        +10.4 ps
   ======================  =============  =============

Hold repair placed about 9,000 buffers in the spine, against 22,500
synthesized cells. The engine's minimum input delays are zero against the
mean clock arrival and the tree is about 330 ps deep with 5% derates, and the
platform's delay cells are barred, so hold is mended with buffers.
