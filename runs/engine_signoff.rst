Whole sign-off runs of the engine
=================================

The engine was given to the sign-off command in full after the tile passed.
Each run below failed on something that the lighter runs had not judged.

First run (E4). Two checks failed::

   FAIL  structure    fail constant_output: 16 constant outputs ... reg_rdata[16] ...
                      fail unread_input: 16 unread inputs ... reg_wdata[16] ...
   FAIL  lvs          fail gds/cells: sparse_tile is not drawn as in its library

No register is wider than 16 bits, so the upper half of the register port's
data is zero on reads and ignored on writes, as the register map states.
Those 32 bits were listed under ``[[allow]]`` with that reason. The LVS
failure was real. The engine's GDS merge reads each tile's GDS, which brings
its own copy of every shared kit cell and via, and ``join_cells.py`` folds
each copy into the engine's cell. It reassigned the instances through a copy
of each parent instance, so the tile cell kept pointing at the copies, and
deleting the copies removed every tile instance of a shared via or filler.
The script now reassigns the live instances and fails if a copy is still
placed. A comparison of the tile cell in both GDS files then showed no
difference in instances or shapes.

Second run (E5)::

   FAIL  ir     drop/VDD 3.6711 % (at most 1.5), 25.7 mV at u_tile_sw
                drop/VSS 3.4883 % (at most 1.5), 24.4 mV at u_tile_nw
   FAIL  drc    rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm'
                at (342.11, 127.30) ...

The drop sat at the tiles' supply pins. Over the tiles the engine had M7
straps 0.544 um wide every 10.8 um and M8 every 21.6 um, and at the sign-off
command's 0.4 ohm per square the current ran along the thin M7 between M8
crossings. The engine's grid now lays M7 (1.0 um, every 5.4 um) and M8
(2.0 um, every 10.8 um) over each tile and M9 every 10.8 um. The DRC markers
lay inside ``u_tile_ne``, 32 nm between a V4 array's M4 pad on the value
macro's supply strap and the signal pins along the macro's west edge. The
tile's own DRC had not drawn that window. The tile's grid script now removes
the V4 arrays within 0.3 um of any macro signal pin (214 of them), and the
tile passed sign-off again.

.. table:: Engine figures before and after

   =====================  ==============  ==============
   Figure                 E5              After the fixes
   =====================  ==============  ==============
   IR drop VDD            3.67%           1.32%
   IR drop VSS            3.49%           1.37%
   M4.S.2 markers         8               see E6
   Setup slack (SS)       +17.1 ps        see E6
   Hold slack (FF)        +10.4 ps        see E6
   =====================  ==============  ==============

The figures after the fixes come from a run of the power and IR checks alone
on the rebuilt engine.

Third run (E6). The wider M7 straps broke the deck's width limit::

   FAIL  drc    rule/M7.W.2: 114 of 'Max. horizontal width of M7 : 640nm'
                at (211.44, 54.36) ...

M7 may be no wider than 0.64 um. The straps over the tiles went back to
0.544 um and were laid every 2.7 um instead of 5.4 um, which keeps their
conductance, and M8 went from 2.0 to 1.8 um, below its 2.0 um limit. A scan
of the routed DEF found no two supply straps on M7, M8 or M9 that overlap or
lie closer than the deck's spacing.

Fourth run (E7), on the layout of commit db193f8::

   PASS  slack        setup +14.1 ps (SS), hold +6.1 ps (FF)
   PASS  ir           drop/VDD 0.890 %, drop/VSS 1.142 % (at most 1.5)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        row and column 128 MACs per cycle, cascade latency 7
   SIGNOFF PASS sparse_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: The engine's whole sign-off runs

   =====================  ==========  ==========  ==========  ==========
   Figure                 E4          E5          E6          E7
   =====================  ==========  ==========  ==========  ==========
   Setup slack (SS)       not read    +17.1 ps    +15.1 ps    +14.1 ps
   Hold slack (FF)        not read    +10.4 ps    +8.2 ps     +6.1 ps
   IR drop, worst rail    not read    3.67%       passed      1.14%
   DRC markers            not read    8           114         0
   Verdict                stopped     FAIL        FAIL        PASS
   =====================  ==========  ==========  ==========  ==========

The drop summed with the tile's own (0.23% on VSS) is 1.37%, against 3% per
rail (``signoff/checks/check_ir_drop.py``). The sign-off DRC of the engine
ran on a sample of its windows, as the command draws them, and the macros'
power and timing rest on their abstract model and are estimates.
