Release 1.7 sign-off
====================

Run S29 is ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` on a fresh
clone of commit 4eb231f with an empty build folder, on the machine of runs
S28 and K5 to K15. It synthesized, placed, routed and merged the tile and
the engine, patched copies of the RTL and testbench with the release number
0x0107, synthesized the patched copy, ran the IDENT ECO on the engine's
routed database and merged its GDS. It then ran the sign-off command on
``sparse_tile``, ``sparse_engine`` and ``sparse_engine-ident``, and the
project's own checks on both engines. It took 125 min 59 s and ended with
exit status 0::

   SIGNOFF PASS sparse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sparse_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sparse_engine-ident: 30 passed; not applicable: antenna, rebuilt, faults, record
   check_floorplan: PASS                (tile, both engines)
   ABUTMENT PASS                        (both engines)
   check_utilization_channels_slvt: PASS
   pass  VDD drop 0.174 + 0.887 = 1.061% of the supply (at most 3%)
   pass  VSS drop 0.191 + 1.139 = 1.330% of the supply (at most 3%)
   SCAN SHIFT sparse_tile PASS  4 chains, 1518 to 1519 flops, 1583 shift cycles
   SCAN SHIFT sparse_engine PASS  20 chains, 1520 to 2496 flops, 2560 shift cycles
   SCAN SHIFT sparse_engine PASS  20 chains, 1520 to 2497 flops, 2561 shift cycles   (with IDENT)
   RESET XCHECK ... PASS                (RTL and synthesis, tile, engine, patched engine)
   func   SS         39.5     31.1    127.0     35.3  PASS                          (with IDENT)
   func   FF        147.3      5.8     52.4     16.8  PASS
   shift  SS       6539.3     31.1    127.0     35.3  PASS
   shift  FF       6725.3      5.8     52.4     16.8  PASS
   flat timing PASS
   crosstalk: every session passes

The flat rows are the worst slack of each session of the engine with IDENT
(setup, hold, paths across the tile edges, least margin to a share). The
least margin, 16.8 ps, is ``u_tile_sw``'s ``casc_out_`` hold at FF (16.4 ps
in release 1.6). Not applicable: antennas (the kit has no antenna rules),
rebuilt and faults (nothing listed), record (the run wrote
``runs/signoff.csv`` with ``--record`` and compared nothing), frozen at the
tile and the engine before the ECO, and levels at the tile. Both goals of
``cell_area_um2`` passed at all three configurations.

The record of S29 differs from that of S27 (release 1.6) only in the
engine's rows: cell area, setup and hold slack, power and wire length of
both engine configurations, and the patched synthesis's cell count (23,634,
from 23,596 with release number 0x0106). The tile's rows are S27's, figure
for figure, and so is its routed layout.

The frozen check of ``sparse_engine-ident`` compared the ECO's layout with
the engine's routed DEF of the same run: ports, pins, pin order, outline,
clock tree and placement passed, and its goals read 47 cells added (at most
90), 0 moved (at most 0) and 90 nets rerouted (at most 100). Equivalence
proved the ECO's netlist equal to the synthesis of the patched RTL, and the
testbench, with the ``ident`` run expecting 0x0107, passed on the patched
RTL and both netlists.

.. table:: Table 1. Figures of run S29

   ==============================  ==============  ==============  ==============
   Figure                          Tile            Engine          Engine with
                                                                   IDENT
   ==============================  ==============  ==============  ==============
   Setup slack, func SS            +29.0 ps        +38.5 ps        +38.1 ps
   Hold slack, func FF             +4.9 ps         +6.7 ps         +6.9 ps
   Setup slack, shift SS           +5,747.3 ps     +6,540.8 ps     +6,538.9 ps
   Hold slack, shift FF            +4.9 ps         +6.7 ps         +6.9 ps
   Die                             149.5 x 108.5   360.5 x 228.4   360.5 x 228.4
                                   um              um              um
   Cells, synthesis                25,507          23,632          23,634
   Cells, routed                   31,196          32,591          32,654
   Standard-cell area              4,783.46 um2    5,837.29 um2    5,841.78 um2
   Sign-off DRC violations         0               0               0
   Static IR drop, VDD and VSS     0.174%, 0.191%  0.887%, 1.139%  0.887%, 1.139%
   ==============================  ==============  ==============  ==============

Table 2 gives the crosstalk reading of run S29 (``make crosstalk``, on
sign-off's extraction), in ps.

.. table:: Table 2. Crosstalk reading of run S29

   ======  =====  ======  =======  ==========  =======  =======
   Level   Mode   Corner  Plain    Crosstalk   Failing  Verdict
   ======  =====  ======  =======  ==========  =======  =======
   tile    func   SS      29.8     9.9         0        PASS
   tile    func   FF      5.6      3.7         0        PASS
   tile    shift  SS      5748.5   5631.9      0        PASS
   tile    shift  FF      5.6      3.7         0        PASS
   engine  func   SS      38.8     14.7        0        PASS
   engine  func   FF      6.7      3.3         0        PASS
   engine  shift  SS      6539.7   6505.0      0        PASS
   engine  shift  FF      6.7      3.3         0        PASS
   flat    func   SS      39.5     14.3        0        PASS
   flat    func   FF      5.8      2.0         0        PASS
   flat    shift  SS      6539.3   6502.3      0        PASS
   flat    shift  FF      5.8      2.0         0        PASS
   ======  =====  ======  =======  ==========  =======  =======

Against release 1.6 (run S27) the engine with IDENT gains 5.7 ps of setup
at sign-off and 10.2 ps in the crosstalk reading, and loses 2.2 ps of hold
at sign-off and 0.6 ps in the reading; the four tiles flat keep +2.0 ps of
hold at FF in the reading (+3.2 ps in S27). Layout added 9,072 cells to the
top (9,650 in S27; target 12,500) and 5,902 to the tile (target 5,969).
The top's standard-cell power at the workload is 9.23 mW (9.52 mW), the
engine's 73.51 mW (73.80 mW), estimates (Specification, Table 18).

At the clock-tree stage S29's top gave 656 clock buffers and a spread of
all registers of 11.2 ps at SS and 9.3 ps at FF, trial K15's figures
(run record *Crosstalk closure and clock network*, section 12). Routed, the
top's port registers lie from -6.8 to +12.2 ps of the mean at SS and from
-4.1 to +8.2 ps at FF (-7.5 to +13.4 and -5.7 to +9.4 ps in S27).

After the sign-off the same build gave ``make handoff`` and ``make
handoff-sdc-check``, whose hand-off SDC matched the source SDC to
0.0000 ps in 48 figures of each mode at SS, TT and FF, ``make
integration-tables TABLES_RUN=S29``, whose tables stand in the integration
guide, ``make clock-nets``, ``make cell-breakdown`` and the pictures of the
routed top, its clock tree and the routed tile. The clock nets carry 23.2%
of their capacitance as coupling in the tile and 27.7% at the top on
sign-off's extraction (27.9% at the top in S27), with clock pin slews of at
most 63.7 and 46.8 ps (57.5 ps at the top in S27).

Release run
-----------

The release run, ``make signoff`` with ``--release`` on a clean clone of
the release commit, has not been made. On the machine of S29 a whole
``make signoff`` takes about two hours (S29: 125 min 59 s; S27 took
54 min 51 s on an earlier machine), which did not fit after S29 in the time
that was left.
