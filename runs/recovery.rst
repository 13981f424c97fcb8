Recovery of layout-added cells, release 1.2
============================================

Release 1.2 takes out of both levels the cells that layout added without
need, each class at its cause, with the testbench of release 1.1 locked and
the limits, constraints, pins, outlines and grids of release 1.1 unchanged.
This record holds the baseline, the causes read from the paths, the plan
with its goals, the trials and the release runs.

1. Recovery baseline
--------------------

The baseline is release 1.1 as built by run S4 (commit b26d1cb); run R2 of
commit 25c71fe produced the same routed DEFs at both levels. The counts come
from ``make cell-breakdown`` and ``make buffer-sources``, the hold movement
from ``make hold-movement``, all three run on the build of run R2 (the same
layout as S4). The power is that of Table 18 of the Specification (run S4).

.. table:: Table 1. Cells added by layout, release 1.1 (run S4)

   ==================================  ==========  ==========
   Cells                               Tile        Engine
   ==================================  ==========  ==========
   Synthesized                         25,507      23,633
   Taken out by repair                 -380        -66
   Hold buffers, repair                3,597       7,120
   Hold buffers, routed ECO            0           2
   Slew and load buffers               2           6,530
   Setup rebuffers                     1,343       3,277
   Input port buffers                  860         786
   Output port buffers                 392         681
   Clock tree buffers                  272         359
   Gates rebuilt by setup repair       536         74
   Long-wire buffers                   0           8
   Tile clock delay buffers            0           6
   Macro clock buffers                 8           0
   ``scan_en``, ``test_mode`` buffers  2           1
   Routed standard cells               32,139      42,411
   Added by layout (routed less        6,632       18,778
   synthesized)
   Standard-cell area (sign-off)       4,877.42    6,561.28
                                       um2         um2
   ==================================  ==========  ==========

.. table:: Table 2. Where the hold buffers of release 1.1 lie (make buffer-sources)

   ============================================  ==========  ==========
   Source, and what the buffers reach            Tile        Engine
   ============================================  ==========  ==========
   Register QN to the next register's SI         1,507       2,600
   ``u_tile_sw`` cascade outputs to the south    n/a         2,050
   station's registers
   Input ports (``wr``, ``step``, ``casc_in``,   984         2,023
   ``op``, ``wl`` and others) to registers
   and gates
   Gates to register D pins                      512         360
   Gates to macro pins                           457         n/a
   Other (registers to gates, the tiles'         137         89
   ``scan_out`` pins, gates to gates)
   All                                           3,597       7,122
   ============================================  ==========  ==========

The engine's 6,530 slew and load buffers drive the tiles' pins from the
spine's gates (1,615), the cascade from one tile to the next or to a station
(1,812), the scan enable pins (633), and registers and gates in the spine.

Standard-cell power at TT with the ``workload`` activity (Specification,
Table 18, run S4): the tile 16.27 mW (7.97 mW sequential, 5.19 mW
combinational, 3.10 mW clock tree), the engine 74.61 mW, which is the top's
9.54 mW (3.79, 3.78 and 1.97 mW) and four times the tile.

.. table:: Table 3. FF hold slack from the repair's estimates to the routed, extracted layout, endpoints behind hold buffers, release 1.1

   ==========================  =============  =============  =============  =============
   Movement (ps), routed less  Tile, from     Tile, from     Engine, from   Engine, from
   estimated                   placement      global route   placement      global route
   ==========================  =============  =============  =============  =============
   Endpoints compared          2,465          2,462          3,616          3,616
   Least                       -12.6          -25.9          -22.2          -8.6
   0.1st percentile            -10.7          -14.7          -17.8          -6.4
   1st percentile              -7.6           -9.1           -11.3          -4.3
   Median                      +11.2          +0.3           +11.9          +1.7
   95th percentile             +15.1          +2.5           +24.2          +6.0
   ==========================  =============  =============  =============  =============

The placement estimate reads hold about 11 ps worse than routing at the
median at both levels; the global-route estimate is close (median +0.3 and
+1.7 ps), with a tail of -14.7 ps at the tile and -6.4 ps at the engine at
the 0.1st percentile. The routed ECO of the engine reads its own
extraction, which read the worst hold 1.7 ps better than sign-off in run S4
(8.0 against 6.3 ps).

2. Causes, read from the paths
------------------------------

Each class was traced on the routed and placed databases of release 1.1 and
then tried alone in a probe (Table 4): a layout run with one change, read
by the flow's own timing and, where named, by the sign-off command's slack
check. The probes ran before the plan was written; they served to find
causes, and the goals in section 3 come after them. The engine probes P7 to
P14 placed the engine against the tile of probe P4.

Slew and load buffers at the top. The design repair that runs on
global-route wires buffered every net that runs into or over a hardened
tile for sharper edges against crosstalk: 6,468 nets, 6,524 buffers in run
S4. No limit of the project asks for it (the slew limit is Liberty's 320 ps,
and sign-off has no noise check); it is a default of the layout tool that
``tools/layout_settings.tcl`` now turns off. The wires to the tiles' pins
are within every limit without these buffers: in probe P1 design repair
added 3 buffers where it had added 6,524, and the top's setup slack in the
flow's own extraction went from +22.8 to +25.8 ps (hold +8.1 and +8.0 ps). The ``wr_data``
broadcast, the cascade between tiles, the step buses and the tile outputs
to the stations therefore need no distribution of their own.

Scan-path hold. The chains are stitched by location after global
placement, before the clock tree exists. Neighbours in that walk often hang
on different leaves of the tree: in the tile a ``value_q`` register clocked
at 98.9 ps fed the SI of an ``operand_q`` register clocked at 130.4 ps (FF,
placement estimate), and in the top two ``u_weight_load`` FIFO registers
differed by 41.4 ps. With the clock-to-output of about 40 ps, the 8 ps hold
uncertainty, the library hold time and the margin, a QN to SI connection
holds only where the capturing register is clocked no more than about 15 ps
after the launching one. Once the tree stands, ``flow/common/scan_reorder.tcl``
now orders each chain by clock leaf (registers of one leaf in a row, leaves
in the order in which the location walk first met them), keeping each
chain's registers, ends and length. The joins between leaves fell from 746
to 826 a chain to 66 to 96 in the tile and from 1,425 to 1,902 to 80 to 93
at the top.

Input-port hold. Every input port of both levels has a minimum delay of
zero at the mean register clock arrival, which stays. A register clocked
later than the mean needs its skew, the hold time and the 8 ps uncertainty
as path delay, and the macros' write ports need 50 ps of hold. The platform's
bar on ``*xp*`` cells also bars the four delay cells HB1xp67 to HB4xp67, so
repair padded with BUFx2 and BUFx4, which give 13 and 18 ps at FF; HB4xp67
gives 37 ps in the area of a BUFx4. ``flow/common/hold_cells.tcl`` frees the
RVT delay cells for the hold passes only. In the tile they raised the
cascade input paths' setup, which is tight on both sides (share 414 ps, zero
minimum delay): a ``casc_in_data`` path through two delay cells missed setup
by 2.7 ps in probe P3. The tile therefore repairs hold in two passes, first
with the delay cells and the cascade inputs set aside, then without them
for the cascade inputs and what is left (probe P6).

``u_tile_sw`` cascade outputs. Each of the 386 outputs feeds two registers
of the south station (``casc_out_data`` and ``convert_data``, up to 20 um
apart). These are clocked later than the tile's registers, and against the
tile's zero minimum output delay they missed hold by 11.9 ps at the repair
stage and by about 13 ps more on global routes, where the station's leaf
clock reads 18 ps later (232.2 against 214.6 ps at FF for
``convert_data[100]``). Repair padded each register apart, once before and
again after global routing (1.25 cells a pin, then 2.75), and each cell took
load off the tile's output driver, whose clock-to-output in the view then
fell by 4 to 10 ps. Three attempts: delay cells (P8, 2,019 to 1,536 cells),
a later clock for ``u_tile_sw`` by its clock offset, 30 and 60 ps at SS
(P9 and P14, 1,349 and 1,393 cells; the offset moved other groups' hold
and the global-route estimate moved the station's clock again), and one
HB4xp67 at each pin ahead of the fork before repair (P13, 386 delay cells
and 1.2 repair cells a pin, about 900 in all). The last is kept.

Setup rebuffers. Timing-driven global placement keeps the buffers and
sizes of its repair passes. Of the top's 3,277, 2,364 lay on paths with more
than 200 ps of setup slack, but they serve slew, load and fanout (the scan
enable tree among them): placement that kept none (P10 at the top, P5 in
the tile) traded them for slew, load and long-wire buffers from design
repair, 1,402 rebuffers and 2,026 repair buffers at the top, and a setup
slack of +10.8 ps against +19.1. The tile's trade was favourable (822 fewer
rebuffers, 382 more slew buffers, 228 more hold buffers) and is kept; the
top keeps its placement.

Margins. Table 3 sets them. At the repair stage the placement estimate
reads hold about 11 ps worse than routing at the median, so a margin there
pads little beyond what the global-route pass would add: lowering the
tile's from 15 to 4 ps (P4) moved the hold buffers to the global-route pass
without changing their count, and cost the cascade inputs setup (sign-off
slack -0.2 ps); both levels keep their margins there. On global routes the
tile keeps 20 ps (0.1st percentile -14.7 ps, and hold inside a tile reads 4
to 6 ps worse in flat timing), and the engine 5 ps (0.1st percentile
-6.4 ps), whose routed ECO then mends what ends under 8 ps on its own
extraction. The reasons stand in the scripts' comments.

Setup repair on global routes. Its last step sizes all cells together for
slack and area, and at the top it resized 1,897 cells before a hold pass
that added 2,011 buffers. Restricting it to the cells of failing paths
(P11) or leaving out the last step (P12) left the count of hold buffers
where it was (2,096 and 2,214 on global routes) and took setup slack: the
hold buffers on global routes come from the estimate's movement, not from
that sizing.

.. table:: Table 4. Probes, run in working copies between commits cdd5ac7 and the plan

   =====  ======  ============================================  ========  =========  ==========
   Probe  Level   Change                                        Routed    Setup      Hold
                                                                cells     (ps)       (ps)
   =====  ======  ============================================  ========  =========  ==========
   P1     engine  release 1.1, no noise buffers on global       35,565    +25.8      +8.0
                  routes
   P2     tile    scan chains in clock-leaf order               30,526    +0.8       -1.0
   P3     tile    P2, delay cells in every hold pass            30,251    -2.7       +6.8
   P4     tile    P2, repair-stage hold margin 4 ps             30,693    -0.2 (1)   +5.2 (1)
   P5     tile    P2, no buffers kept from placement            30,317    +1.9       +3.2
   P6     tile    P5, delay cells in two passes                 29,787    +7.5 (1)   +0.5 (1)
   P7     engine  P1, scan chains in clock-leaf order           34,826    +20.0      +9.9
   P8     engine  P7, delay cells in the hold passes            33,054    +21.0      +9.2
   P9     engine  P8, ``u_tile_sw`` clock offset 30 ps          33,326    +19.1      +8.2
   P10    engine  P9, no buffers kept from placement            32,772    +10.8      +10.0
   P11    engine  P8, setup repair on global routes changes     32,991    +10.3      +9.6
                  few cells
   P12    engine  P8, setup repair on global routes without     33,238    +17.6      +9.3
                  its last step
   P13    engine  P8, one delay cell at each ``u_tile_sw``      32,737    +17.7      +12.7
                  cascade output
   P14    engine  P8, ``u_tile_sw`` clock offset 60 ps          33,254    +22.8      +9.0
   =====  ======  ============================================  ========  =========  ==========

Setup at SS and hold over both corners are the flow's own figures after the
final stage; (1) marks the sign-off command's slack check (``--only
slack``) of the routed tile. P1 to P14 are single runs of one flow each;
a sign-off of the whole design was run on none of them.

3. Plan and goals
-----------------

.. table:: Table 5. Plan, by class: fix, count in release 1.1 and count that the fix should leave

   ==========================  ==========================================  =======  =======  =======  =======
   Class                       Fix                                         Tile     Tile     Engine   Engine
                                                                           1.1      plan     1.1      plan
   ==========================  ==========================================  =======  =======  =======  =======
   Slew and load buffers       no buffers against crosstalk                2        400      6,530    50
                               (``tools/layout_settings.tcl``); the
                               tile's placement keeps no buffers, so
                               its design repair adds some
   Hold buffers, all           as the three rows below                     3,597    1,800    7,122    3,200
   - on scan paths             chains in clock-leaf order after the tree   1,507    100      2,600    200
   - behind input ports and    delay cells in the hold passes (the         2,090    1,700    2,472    2,500
     into macros and           tile's cascade inputs in a pass of
     registers                 their own)
   - behind ``u_tile_sw``'s    one delay cell at each pin ahead of the     n/a      n/a      2,050    500
     cascade outputs           fork; repair adds the rest
   Delay cells at              as above                                    0        0        0        386
   ``u_tile_sw``'s outputs
   Setup rebuffers             tile: none kept from placement; top:        1,343    600      3,277    3,800
                               kept, they serve slew, load and fanout
   Port, clock tree and other  unchanged                                   1,690    1,700    1,849    1,950
   cells, less cells taken
   out by repair
   Added by layout             routed less synthesized                     6,632    4,500    18,778   9,500
   ==========================  ==========================================  =======  =======  =======  =======

The targets of the job are at most 12,500 cells added at the top (a third
fewer than 18,778) and at most 5,969 in the tile (a tenth fewer than 6,632).
The plan's counts lie under both. The goals in the project's sign-off
configurations, set from the plan's areas before the first trial, are
``cell_area_um2`` at most 4,700 um2 for the tile (``signoff/sparse_tile.toml``)
and at most 5,800 um2 for the engine and its IDENT ECO
(``signoff/sparse_engine_common.toml``), against 4,877.42 and 6,561.28 um2 in
release 1.1. The engine's standard-cell power at the workload is to be
reported before and after and must not rise; the plan takes out buffers
only, so it should fall.

Nothing of the RTL or the floorplan changes: pins, pin order, outlines and
grids of both levels stay as released, and so do the limits, the
constraints, the shares and minimum delays, the uncertainties, derates,
corners and exceptions. No reviewer step is needed for the plan, since it
changes neither RTL nor floorplan.
