Tile Port Budget Record
=======================

The engine holds four hardened ``sparse_tile`` partitions around its spine:
``u_tile_nw`` and ``u_tile_sw`` west of it in orientation MY, ``u_tile_ne``
and ``u_tile_se`` east of it in R0. One functional constraint set serves all
four instances and both orientations. Its port budgets are named shares of
the 943 ps period that lie outside the tile, applied as the ports' input and
output delays from the tile's mean register clock arrival. The sign-off
configuration of the tile repeats them, rounded down to the picosecond.

The budgets were set from the plan, timed flat across both levels with
extracted parasitics, moved once, and the tile and the top were closed again
on the new budgets. This record gives the budgets before and after the move,
the flat figures that drove it, and the flat timing of the re-closed engine.


1. Flat Timing
==============

1.1 Sessions
------------

``make flat-timing`` runs four sessions of ``signoff/checks/flat_timing.tcl``,
one for each mode and corner, and then ``signoff/checks/flat_timing_report.py``
over their tables. Each session reads the kit's Liberty of one corner, the
routed tile netlist and the top netlist, links ``sparse_engine`` with its
hierarchy, reads the tile's parasitics once for each instance and the top's
own, and reads the engine's SDC of the mode with the clock tree counted as
built and every clock propagated. The derates are those of the SDC, including
10% on the weight macros.

.. table:: Table 1. Flat timing sessions

   ========  ======  =====================  ===========================
   Session   Corner  SDC                    Judged
   ========  ======  =====================  ===========================
   func SS   SS      engine, functional     setup and hold
   func FF   FF      engine, functional     setup and hold
   shift SS  SS      engine, scan shift     setup and hold
   shift FF  FF      engine, scan shift     setup and hold
   ========  ======  =====================  ===========================

The tile's parasitics come from the sign-off extraction of the corner while
that is newer than the routed tile, and from the flow's own extraction
otherwise. The top's come from its routed database. Before the top is routed,
the placed top is given its clock tree and repair by the top's own stage
scripts in the flat timing's folder, and its parasitics are estimated from
placement.

A session stops with an error, and the target fails, when an input is missing
or empty, a tile instance does not link to the tile netlist, a leaf cell other
than a tap or filler has no timing model, a net is read but not driven, a SPEF
does not fit the instance it is read into, or more than 20 drivers with loads
have no parasitics. ``make flat-timing-cases`` shows two of these on bad
inputs. Table 2 gives the messages.

.. table:: Table 2. Bad inputs

   ========================================  ===============================================
   Input                                     Session ends with
   ========================================  ===============================================
   the top's SPEF read into every tile       ``STA-1644`` from the SPEF reader: net
                                             ``op_data[0]`` leaves ``u_tile_nw`` by a port
   tile netlist without its hundredth        4 nets are read but not driven, one in each
   AO or OA cell                             instance
   ========================================  ===============================================

1.2 Port groups and edge times
------------------------------

For every instance the sessions report the worst setup and hold slack of the
paths that cross each port group of Table 3, the two cross-spine hops, and the
hop from ``u_tile_ne`` through the spine station to ``u_tile_se``.

.. table:: Table 3. Port groups

   ===========  ==============================================  ============
   Group        Ports                                           Share
   ===========  ==============================================  ============
   casc_in\_    ``casc_in_valid``, ``casc_in_slot``,            casc_in
                ``casc_in_data``
   casc_out\_   ``casc_out_valid``, ``casc_out_slot``,          casc_out
                ``casc_out_data``
   step\_       ``step_*``                                      step
   wr\_         ``wr_*``                                        wr
   status\_     ``status_overflow``, ``status_nan``             control
   control      ``rst_n``, ``scan_en``, ``test_mode``,          control
                ``scan_in``
   scan_out     ``scan_out``                                    control
   ===========  ==============================================  ============

The edge time of a path is taken at the tile's edge and counted from the
instance's mean register clock arrival, the reference of the tile's own port
delays. For a path into the tile it is the arrival, which the input share
must cover. For a path out of the tile it is the required time, so the output
share must cover the period less 35 ps of setup uncertainty less the edge
time. The sessions give the edge time of each group's worst path and, over every
port of the group, the latest and earliest arrival at the loads of an input
group or the earliest setup and latest hold required time at the drivers of
an output group. Run B reported only the first of these, and the rebudget
rests on it (section 4). From run F on, the report judges the second against
the tile's constraints of the mode, read from the tile's SDC, in every
instance, both modes and both corners (Table 3a), and fails on any group
outside its limit or on a missing session, group or figure.

.. table:: Table 3a. Limits judged for each group

   ======  ======  =========================================  ======================
   Group   Side    Edge time                                  Limit
   ======  ======  =========================================  ======================
   input   setup   latest arrival                             share × period
   input   hold    earliest arrival                           minimum delay (0 ps)
   output  setup   period − setup uncertainty − earliest      share × period
                   required time (the time outside)
   output  hold    hold uncertainty − latest hold required    minimum delay (0 ps)
                   time (the minimum delay outside)
   ======  ======  =========================================  ======================

1.3 Runs
--------

Table 4 lists the runs. Run B is the first flat timing with extracted
parasitics on both levels, and the rebudget rests on it.

.. table:: Table 4. Flat timing runs

   ===  ==========================  ======================  =============================
   Run  Tile                        Top                     Parasitics
   ===  ==========================  ======================  =============================
   A    routed, old budgets         placed, with the tree   tile from the sign-off
                                    and repair of its own   extraction, top estimated
                                    stage scripts           from placement
   B    routed again, old budgets   routed on the views     both from the flow's
                                    of that tile            extraction
   C    re-closed, new budgets      re-closed on the new    both from the flow's
                                    views                   extraction
   ===  ==========================  ======================  =============================

Between runs A and B the tile was routed again from its global route on the
same budgets, so the sign-off extraction no longer matched it and the flow's
own extraction was read. Runs B and C read the routed top's own extraction.


2. Budgets
==========

Table 5 gives each share before and after the rebudget, with the flat figure
of run B that set it. Each share was set to cover the edge time of the worst
path in the worst instance at SS, with 11 to 23 ps of margin on the inputs.
The FF corner needed no move, since its smallest setup slack across a tile
edge was 208 ps and its hold budgets (0 ps outside) held at every edge.

.. table:: Table 5. Budget record

   ==========  ==============  ==============  ==========================================
   Share       Before          After           Run B figure that set it (SS)
   ==========  ==============  ==============  ==========================================
   casc_in     40% (377 ps)    44% (414 ps)    ``u_tile_nw`` data from the north station
                                               arrives at 403 ps, slack +21.9 ps
   casc_out    70% (660 ps)    70% (660 ps)    ``u_tile_nw`` to ``u_tile_ne`` needs the
                                               data by 319 ps, so 589 ps lie outside,
                                               slack +129.6 ps (no move)
   step        35% (330 ps)    52% (490 ps)    ``u_tile_se`` steps arrive at 472 ps,
                                               slack +283.1 ps
   wr          35% (330 ps)    60% (565 ps)    ``u_tile_ne`` writes arrive at 542 ps,
                                               slack +210.4 ps
   control     35% (330 ps)    73% (688 ps)    ``u_tile_ne`` ``scan_in`` arrives at
                                               676 ps, slack +73.8 ps, and
                                               ``u_tile_nw`` ``scan_out`` is needed by
                                               288 ps, so 620 ps lie outside, slack
                                               +20.1 ps
   ==========  ==============  ==============  ==========================================

The cross-spine hops are timed by casc_out on the driving tile and casc_in on
the receiving one. The two shares add to 114% after the move (110% before),
so on a tile-to-tile path the two tiles together keep
2 × (943 − 35) − 0.70 × 943 − 0.44 × 943 = 741 ps and leave 167 ps of the
908 ps for the spine crossing and the skew between the two tiles' trees.

The control share serves the reset and test inputs, the status outputs and
``scan_out`` alike. The inputs ask for the largest share (the engine's 470 ps
on ``scan_in`` and the spine's wire). The status flags would need only 32%,
so the move asks the tile to bring them to its edge within 220 ps of its
clock.


3. Flat Results
===============

3.1 Sessions
------------

Table 6 gives the worst slack of each session over the whole engine, before
and after the rebudget. Every session must meet zero.

.. table:: Table 6. Worst slack of each session (ps)

   ========  ==========  ==========  ==========  ==========  ==========  ==========
   Session   A setup     A hold      B setup     B hold      C setup     C hold
   ========  ==========  ==========  ==========  ==========  ==========  ==========
   func SS   −15.2       25.7        7.6         35.8        30.7        33.4
   func FF   148.1       1.1         163.6       6.6         161.5       10.4
   shift SS  6185.6      25.7        6106.3      35.8        6026.8      33.4
   shift FF  6488.5      1.1         6516.5      6.6         6480.4      10.4
   ========  ==========  ==========  ==========  ==========  ==========  ==========

Run A failed at func SS on ``u_tile_nw``'s ``scan_out``, by 15.2 ps: the
placed top took 182 ps from the tile's edge to the engine's ``scan_out[4]``,
whose budget is 470 ps outside the engine. The routed top of run B met it
with 20.1 ps. The worst path of run B at SS lies inside ``u_tile_ne`` (adder
tree to ``status_overflow``), and its worst hold at FF in the south station.
In run C the worst setup path at SS is the south station's ``casc_out``
register to the engine's port (30.7 ps), and the worst hold at FF runs from
the operand stage to the south station (10.4 ps). Every session of run C
meets setup and hold, at both corners and in both modes.

3.2 Setup at SS
---------------

Table 7 gives the worst setup slack at SS of the paths across each port group
of each instance, before (run B) and after (run C) the rebudget.

.. table:: Table 7. Setup slack at SS across each tile edge (ps), run B / run C

   ==========  ================  ================  ================  ================
   Group       u_tile_nw         u_tile_ne         u_tile_se         u_tile_sw
   ==========  ================  ================  ================  ================
   casc_in\_   21.9 / 34.1       129.6 / 198.6     88.4 / 99.3       161.5 / 196.3
   casc_out\_  129.6 / 198.6     504.8 / 581.1     161.5 / 196.3     324.0 / 311.8
   step\_      308.0 / 369.4     358.8 / 369.7     283.1 / 231.0     284.8 / 267.0
   wr\_        225.9 / 252.3     210.4 / 195.7     241.5 / 187.1     240.1 / 257.6
   status\_    313.3 / 487.5     375.9 / 529.5     463.3 / 585.3     407.6 / 548.3
   control     77.8 / 92.5       73.8 / 87.5       128.0 / 121.0     106.5 / 119.7
   scan_out    20.1 / 39.0       39.3 / 39.8       49.4 / 120.2      42.6 / 110.4
   ==========  ================  ================  ================  ================

3.3 Hold at FF
--------------

Table 8 gives the worst hold slack at FF in the same way.

.. table:: Table 8. Hold slack at FF across each tile edge (ps), run B / run C

   ==========  ================  ================  ================  ================
   Group       u_tile_nw         u_tile_ne         u_tile_se         u_tile_sw
   ==========  ================  ================  ================  ================
   casc_in\_   74.8 / 85.5       82.6 / 91.0       84.2 / 115.2      86.2 / 90.4
   casc_out\_  82.6 / 91.0       27.7 / 26.5       86.2 / 90.4       29.8 / 30.9
   step\_      81.3 / 91.7       82.0 / 93.9       67.6 / 87.6       58.3 / 82.0
   wr\_        78.8 / 89.8       86.9 / 100.8      85.3 / 108.9      77.3 / 100.8
   status\_    140.8 / 105.4     133.1 / 87.3      91.2 / 62.3       125.7 / 69.8
   control     81.0 / 78.8       86.1 / 77.1       46.4 / 51.1       56.5 / 59.0
   scan_out    136.6 / 125.6     118.9 / 130.0     99.0 / 65.8       100.7 / 96.8
   ==========  ================  ================  ================  ================

3.4 Cascade hops
----------------

Table 9 gives the cascade hops between tiles, setup at SS and hold at FF.

.. table:: Table 9. Cascade hops (ps)

   ==============================  ==========  ==========  ==========  ==========
   Hop                             B setup     B hold      C setup     C hold
   ==============================  ==========  ==========  ==========  ==========
   ``u_tile_nw`` to ``u_tile_ne``  129.6       82.6        198.6       91.0
   ``u_tile_se`` to ``u_tile_sw``  161.5       86.2        196.3       90.4
   ``u_tile_ne`` to spine station  504.8       27.7        581.1       26.5
   spine station to ``u_tile_se``  88.4        84.2        99.3        115.2
   ==============================  ==========  ==========  ==========  ==========


4. Run D: Launch Register and Denser Grids
==========================================

Run C left three groups whose latest arrival or earliest required time lay
outside the new share in one instance, although every path had slack (Table
10). The shares were not moved again. The top was changed instead: the north
station now drives ``u_tile_nw``'s cascade inputs from a launch register
(Specification, section 3.6), and the engine's grid was made denser over the
tiles for its IR drop, which moved the top's routing. The tile's grid lost
the V4 arrays beside its macro pins. Both levels were closed again and run D
timed them flat.

.. table:: Table 10. Edge times of run C beyond the share, and run D (SS)

   ==========  ==============  ===================================  ===============================
   Share       Covers          Run C edge time                      Run D edge time
   ==========  ==============  ===================================  ===============================
   casc_in     414 ps          ``u_tile_nw`` latest arrival 515 ps  ``u_tile_nw`` 241.9 ps
                               ``u_tile_se`` latest arrival 423 ps  ``u_tile_se`` 389.1 ps
   step        490 ps          ``u_tile_se`` latest arrival 500 ps  ``u_tile_se`` 441.2 ps
   control     688 ps          ``u_tile_ne`` ``scan_out`` needed    ``u_tile_ne`` needed by
                               by 206 ps, 702 ps outside            256.5 ps, 651.5 ps outside
   ==========  ==============  ===================================  ===============================

In run D every group of every instance lies within its share at SS, by the
latest arrival and the earliest required time over all its ports, so the
tile's single constraint set holds in all four contexts. Table 11 gives the
worst slack of each session.

.. table:: Table 11. Flat worst slack of run D (ps)

   ========  ======  =======  =======  ===========
   Session   Setup   Hold     Edges    Verdict
   ========  ======  =======  =======  ===========
   func SS   20.5    22.9     53.4     PASS
   func FF   154.9   8.0      19.7     PASS
   shift SS  6101.5  22.9     53.4     PASS
   shift FF  6502.6  8.0      19.7     PASS
   ========  ======  =======  =======  ===========

The shares still bind only the tile. The top is closed against the tile's
Liberty views, and its edge times move with each route of the top, so a later
route of the top must be timed flat again against these shares.

Run E timed the engine again after its M7 straps over the tiles were
narrowed to the deck's width limit and the top was routed once more. Its
worst slacks were 25.0 ps setup and 24.0 ps hold at SS and 5.2 ps hold at FF,
all sessions passing. One group fell outside its share:
``u_tile_se``'s ``casc_in_``, driven by the spine station, whose latest
arrival is 418.2 ps (414.8 ps on its worst path) against 414 ps. The path
meets flat by 57.4 ps, but the tile's constraint set does not bound those
ports in that instance by 4 ps. The engine's clock report puts
``u_tile_se``'s registers 22.4 ps before the top's mean arrival at SS, and
centring the top's tree on the tiles would return that time. This stays
open.

The TT corner was not timed flat. Runs B to D read the flow's own extraction
of both levels, not the sign-off's.


5. Runs F and G: Every Share Judged, and Closed at the Top
==========================================================

5.1 Run E judged
----------------

Run E's tables, timed again by the judging check on the same routed layouts,
fail in 26 places. Table 12 gives the least margin of each group over the
four instances, both modes and both corners, before and after the changes of
sections 5.2 and 5.3. Run F is run F7 of the runs table, on the routed engine
E16, run G the flat timing of the clean run S3, and run H that of the engine
of release 1.1 in the clean run S4 (section 5.5). The tables of run E are
kept as a failing case of the check.

.. table:: Table 12. Least margin to the limit of each group (ps)

   ==========  ======  ================================  ================================  ================================  ==================================
   Group       Side    Run E                             Run F                             Run G                             Run H
   ==========  ======  ================================  ================================  ================================  ==================================
   casc_in\_   setup   −3.3, ``u_tile_se``, func SS      +132.8, ``u_tile_ne``, func SS    +138.6, ``u_tile_ne``, func SS    +147.1, ``u_tile_sw``, func SS
   casc_in\_   hold    +42.7, ``u_tile_se``, func FF     +25.8, ``u_tile_se``, func FF     +27.7, ``u_tile_se``, func FF     +30.4, ``u_tile_se``, func FF
   casc_out\_  setup   +88.9, ``u_tile_nw``, func SS     +127.9, ``u_tile_se``, func SS    +90.1, ``u_tile_sw``, func SS     +110.8, ``u_tile_se``, func SS
   casc_out\_  hold    −40.6, ``u_tile_ne``, func SS     +31.9, ``u_tile_sw``, func FF     +38.3, ``u_tile_sw``, func FF     +26.1, ``u_tile_sw``, func FF
   step\_      setup   +40.2, ``u_tile_se``, func SS     +42.4, ``u_tile_se``, func SS     +36.2, ``u_tile_se``, func SS     +57.1, ``u_tile_se``, func SS
   step\_      hold    +38.6, ``u_tile_nw``, func FF     +23.3, ``u_tile_sw``, func FF     +17.5, ``u_tile_sw``, func FF     +19.1, ``u_tile_sw``, func FF
   wr\_        setup   +56.5, ``u_tile_ne``, func SS     +57.7, ``u_tile_se``, func SS     +75.8, ``u_tile_se``, func SS     +63.4, ``u_tile_ne``, func SS
   wr\_        hold    +46.9, ``u_tile_nw``, func FF     +33.0, ``u_tile_nw``, func FF     +36.4, ``u_tile_nw``, func FF     +33.7, ``u_tile_sw``, func FF
   status\_    setup   +407.4, ``u_tile_nw``, func SS    +408.1, ``u_tile_nw``, func SS    +355.8, ``u_tile_nw``, func SS    +328.1, ``u_tile_nw``, func SS
   status\_    hold    +23.6, ``u_tile_se``, func FF     +37.0, ``u_tile_se``, func FF     +49.6, ``u_tile_se``, func FF     +63.0, ``u_tile_se``, func FF
   control     setup   −552.4, ``u_tile_nw``, shift SS   −546.1, ``u_tile_nw``, shift SS   +377.4, ``u_tile_nw``, func SS    +359.3, ``u_tile_sw``, func SS
                       (+17.5 in func)                   (+31.5 in func)                   (+2,689.0 in shift)               (+2,413.3 in shift)
   control     hold    +31.1, ``u_tile_se``, func FF     +19.9, ``u_tile_se``, func FF     +28.4, ``u_tile_se``, func FF     +28.2, ``u_tile_sw``, func FF
   scan_out    setup   −231.0, ``u_tile_sw``, shift SS   −198.9, ``u_tile_nw``, shift SS   +458.0, ``u_tile_ne``, func SS    +468.0, ``u_tile_se``, func SS
                       (−12.6 in func)                   (+19.5 in func)                   (+2,769.6 in shift)               (+2,779.7 in shift)
   scan_out    hold    +33.8, ``u_tile_se``, func FF     +41.0, ``u_tile_se``, func FF     +36.8, ``u_tile_ne``, func FF     +32.7, ``u_tile_nw``, func FF
   ==========  ======  ================================  ================================  ================================  ==================================

5.2 Changes at the top
----------------------

The shares were not moved, since the one rebudget is spent. For run F the top
was changed in three ways, each run in turn (runs E8 to E16 of the runs
table). The spine station's registers stand beside the ``u_tile_se`` pins
they drive, so its long wire lies on its input side. Buffers in front of each
tile's clk pin put the middle of the tile's register arrival on the top's
mean at SS. Repair works to the shares through flow-only exceptions on the
tile pins, and a routed ECO stage gives back the setup that the engine's own
cascade input paths lost to hold buffers.

Run F still left the test groups (``control`` and ``scan_out``) beyond the
tile's 3 ns share in the shift mode, by up to 546.1 ps, because those pins
faced the engine's test ports, whose own budget is 3 ns outside the engine
by the specification's limits. Neither a smaller engine budget (refused by
the sign-off's check of the limits) nor repair can take that time off the
wire.

5.3 Scan stages
---------------

For run G each tile chain passes one register of the top on the way into the
tile and one on the way out (Specification, section 8), and the shift SDC of
both levels holds the static ``test_mode`` high. The tile's ``scan_in`` and
``scan_out`` pins now face registers of the top, and ``test_mode`` is timed
in neither mode. The repair takes the zero minimum delay of ``scan_out`` as
a target, since those pins now end at registers, and the routed ECO stage
adds a hold buffer where routing left a register input under 8 ps (runs E17
to E19).

5.4 Margin kept
---------------

In run G every group of every instance lies at least 17.5 ps inside its
limit, in both modes at SS and FF. From global routing to the routed top the
margins moved by up to 15 ps, so the flow aims 5 ps beyond its repair
margins and the routed top keeps more than that. A later route of the top
must still be timed flat again with ``make flat-timing``, which fails on any
share.

The TT corner was not timed flat. Runs E to G read the sign-off extraction of
the tile and the flow's own extraction of the top.

5.5 Release 1.1
---------------

Release 1.1 times ``scan_en`` as data in ``shift`` (Specification, section
9). Wired from the engine's port through the enable's tree, the tiles'
``scan_en`` pins lay up to 643.1 ps beyond the tile's 3 ns share, which is
the shortfall that section 5.3 removed for ``scan_in`` and ``scan_out``. The
top now registers ``scan_en`` once before its tree, and the latest arrival
at a tile's ``scan_en`` pin is 586.7 ps (run record *Scan enable timed in
shift*). No share or budget moved. Run H is the flat timing of the release
1.1 engine, the frozen engine with IDENT added by ECO, in the clean run S4:
every group of every instance lies at least 19.1 ps inside its limit
(``u_tile_sw`` ``step_`` hold at FF), and the frozen engine of the same run
gave the same least margins.

