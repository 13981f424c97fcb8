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

4. Trials
---------

The trials ran the flow from synthesis to the IDENT ECO on 8 threads, as
``make signoff`` does; A1 to A3 in the working copy, S5 to S8 as clean
``make signoff`` runs of a commit. Setup at SS and hold over both corners
are the flow's own figures after the engine's final stage. The engine's
synthesis reads the tile's slow view, so each tile gives a new engine
netlist, and with it a new placement and clock tree.

.. table:: Table 6. Trials and the runs of make signoff

   =====  ==========================================  ========  ========  ========  ===========  ==========  ==============================
   Run    Change                                      Tile      Engine    Engine    Engine       ECO of      Found
                                                      routed    routed    clock     setup, hold  IDENT
                                                                          buffers   (ps)
   =====  ==========================================  ========  ========  ========  ===========  ==========  ==============================
   A1     the plan: tile P6, engine P13               29,787    32,169    610       +30.7, +8.2  failed      IDENT register missed hold
                                                                                                             by 8.4 ps after its one
                                                                                                             buffer
   A2     A1 with the tile's placement                30,277    32,280    642       +22.0, +6.5  failed      the same; tile 4,710.4 um2,
          buffers kept                                                                                       over its goal
   C40    A2, leaves of at most 40 sinks              30,277    31,798    377       +11.8, +9.8  failed      the same
   A3     A1, leaves of at most 48 sinks              29,787    32,006    364       +20.4, +7.9  passed      commit 030ac73
   S5     make signoff of 030ac73                     29,787    32,006    364       +20.4, +7.9  passed      equivalence failed at both
                                                                                                             levels: the reorder moved a
                                                                                                             buffer that also drove
                                                                                                             functional loads
   S6     make signoff of 13e24a7: the fix            29,562    n/a       n/a       n/a          failed      a delay cell first behind
          and its check                                                                                      reg_addr[0]; the ECO joined
                                                                                                             the bare port
   S7     make signoff of 7266cfb: plain              29,562    33,440    572       +2.4, +6.2   passed      tree of 572 buffers, 5,828.9
          buffers at the register port                                                                       um2 over the goal; stopped
   S8     make signoff of c83db7b: leaves             29,562    32,375    375       +14.4, +9.1  passed      section 5
          of at most 40 sinks
   =====  ==========================================  ========  ========  ========  ===========  ==========  ==============================

In A1 and A2 the top's tree held 610 and 642 buffers where the probes' had
held 360, most leaves driving 10 to 29 sinks against 30 to 56. The tree
alone, built again on A2's placement with leaf limits of 32, 40, 48 and 56
sinks, held 396, 377, 376 and 607 buffers (tree skew 11.0, 21.3, 14.9 and
13.2 ps), and on S7's placement limits of 24, 32, 36, 40 and 48 gave 531,
435, 406, 375 and 572 (a diameter limit of 30 or 50 um: 502 and 394). The
count does not follow the limit; 40 gave the fewest on both and is kept.

S5, the first ``make signoff`` of the plan, failed the equivalence and
netlist checks at both levels: 37 product registers of one tile multiplier
and 7 cascade registers of the engine had new next states. The scan
reorder had moved, with the scan_out buffer, a buffer that placement had put
behind a chain's last register and that also drove that register's
functional loads. The sign-off's equivalence check passed on the tile's
detailed placement and failed on its clock tree stage, which found the
stage. The reorder now moves only the port buffer, and checks that every
input pin other than SI that the chains' registers reach keeps its driver;
with the old end handling that check stopped the tile's clock tree stage
at the first such pin, and with the fix the stage passed the equivalence
check.

In S6 the ECO of IDENT missed hold at its register. The hold pass with
delay cells had made the first cell behind ``reg_addr[0]`` a delay cell,
and the ECO, which takes the port buffer's output only where the first cell
is a buffer, joined its cone to the bare port. The register port is now
repaired with plain buffers only. S7 was stopped after its layout, since its
tree and area failed as the table says, and S8 is the release candidate.

5. Release 1.2
--------------

Run S9 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean
clone of commit c83db7b; S8, the same command on the same commit, ran out of
disk space in the working machine during its sign-off checks and was
stopped. S9 gave SIGNOFF PASS for ``sparse_tile``, ``sparse_engine`` and
``sparse_engine-ident``, and every project check passed but the scan shift
check of both engines, which stopped chains 6 and 7 after the top's
``scan_out`` stage of ``u_tile_nw``: repair had sized the inverter between
that stage and the port buffer to a CKINVDCx14, which the check's tracer did
not take for an inverter. The tracer now does (commit 56d52fa); on S9's
engines all 20 chains then traced and shifted, and the check's three defect
cases still failed. Run S10 is the same command on a clean clone of
56d52fa, whose layouts are those of c83db7b. Its result is recorded in
``signoff_release_1_2.rst``. Table 7 gives S10's counts by class against the
plan (``make cell-breakdown`` and ``make buffer-sources``); every class lies
at or under its planned count.

.. table:: Table 7. Cells added by layout, release 1.2 (run S10) against the plan and release 1.1 (run S4)

   ============================  ========  ========  ========  ========  ========  ========
   Class                         Tile      Tile      Tile      Engine    Engine    Engine
                                 1.1       plan      1.2       1.1       plan      1.2
   ============================  ========  ========  ========  ========  ========  ========
   Slew and load buffers         2         400       386       6,530     50        11
   Hold buffers, all             3,597     1,800     1,693     7,122     3,200     2,753
   - on scan paths               1,507     100       82        2,600     200       138
   - behind input ports and      2,090     1,700     1,611     2,472     2,500     2,353
     into macros and registers
   - behind ``u_tile_sw``'s      n/a       n/a       n/a       2,050     500       262
     cascade outputs
   Delay cells at                0         0         0         0         386       386
   ``u_tile_sw``'s outputs
   Setup rebuffers               1,343     600       392       3,277     3,800     3,735
   Port, clock tree and other    1,690     1,700     1,584     1,849     1,950     1,844
   cells, less cells taken out
   Added by layout               6,632     4,500     4,055     18,778    9,500     8,729
   Routed standard cells         32,139              29,562    42,411              32,375
   Standard-cell area (um2)      4,877.42  4,700     4,638.03  6,561.28  5,800     5,712.08
   ============================  ========  ========  ========  ========  ========  ========

Both targets are met: the top's layout-added cells fell from 18,778 to
8,729 (54% fewer, target at most 12,500), the tile's from 6,632 to 4,055
(39% fewer, target at most 5,969), and both area goals hold. The IDENT ECO
adds 58 routed standard cells to the engine (32,433); the sign-off's frozen
check counts 42 cells added, none moved and 80 nets rerouted, within the
ECO's goals of 90, 0 and 100.

Table 8 gives the standard-cell power at TT with the activity of the
``workload`` run, measured by the sign-off command as in Table 18 of the
Specification: the groups of the tile and of the top's own cells, the
engine's figure being the top's plus four times the tile's. The engine's
standard cells take 72.20 mW against 74.61 mW (3.2% less; the clock tree
0.44 mW and combinational cells 2.28 mW less, sequential cells 0.30 mW
more). The macros' figures are unchanged. All are estimates.

.. table:: Table 8. Standard-cell power at TT with the workload's activity, estimates

   ========================  ==========  ==========  ==========  ==========
   Part (mW)                 Tile 1.1    Tile 1.2    Engine 1.1  Engine 1.2
   ========================  ==========  ==========  ==========  ==========
   Sequential cells          7.97        8.02        35.67       35.97
   Combinational cells       5.19        4.92        24.56       22.28
   Clock tree                3.10        3.00        14.39       13.95
   Standard cells            16.27       15.94       74.61       72.20
   Top's own standard cells  n/a         n/a         9.54        8.42
   ========================  ==========  ==========  ==========  ==========

Table 9 repeats the measurement of Table 3 on release 1.2. The
global-route estimate of the tile now reads a wider tail (0.1st percentile
-16.1 ps against -14.7 ps), which the 20 ps margin still covers; the tile's
worst hold at sign-off is +0.5 ps, on a cascade input path that repair
cannot pad further without losing setup, and flat timing read +7.0 ps.

.. table:: Table 9. FF hold slack from the repair's estimates to the routed layout, release 1.2 (build of run S9)

   ==========================  =============  =============  =============  =============
   Movement (ps), routed less  Tile, from     Tile, from     Engine, from   Engine, from
   estimated                   placement      global route   placement      global route
   ==========================  =============  =============  =============  =============
   Endpoints compared          914            893            1,595          1,594
   Least                       -18.1          -18.4          -9.9           -11.5
   0.1st percentile            -12.8          -16.1          -8.9           -8.0
   1st percentile              -9.4           -13.5          -7.1           -6.2
   Median                      +6.5           +0.2           +10.2          +1.9
   ==========================  =============  =============  =============  =============

Every class met its planned count, so no class is listed with three
failed attempts. The classes and attempts that did not give what was
hoped are these: the setup rebuffers of the top stay (P10 traded them for
as many repair buffers and lost setup); ``u_tile_sw``'s hold took three
attempts (P8 delay cells, P9 and P14 clock offsets, P13 delay cells at the
pins), of which the last is kept and 262 repair buffers remain behind it;
the hold margins stay where they were, since lowering the repair-stage
margin moved buffers to the global-route pass without cutting them (P4).
