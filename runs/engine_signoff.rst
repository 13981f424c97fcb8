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
on the rebuilt engine. The whole run on that layout is E6.
