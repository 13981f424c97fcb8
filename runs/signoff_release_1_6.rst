Release 1.6 sign-off
====================

Run S27 is ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` on a fresh
clone of commit 8e11171 with an empty build folder. It synthesized, placed,
routed and merged the tile and the engine, patched copies of the RTL and
testbench with the release number 0x0106, synthesized the patched copy, ran
the IDENT ECO on the engine's routed database and merged its GDS. It then
ran the sign-off command on ``sparse_tile``, ``sparse_engine`` and
``sparse_engine-ident``, and the project's own checks on both engines. It
took 54 min 51 s and ended with exit status 0, the first run of the project
in which every one of its own checks, the crosstalk reading included,
passed::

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
   func   SS         29.8     24.8    120.8     31.8  PASS                          (with IDENT)
   func   FF        150.4      9.1     50.6     16.4  PASS
   shift  SS       6531.0     24.8    120.8     31.8  PASS
   shift  FF       6726.8      9.1     50.6     16.4  PASS
   flat timing PASS
   crosstalk: every session passes
   exit 0 seconds 3291

The flat rows are the worst slack of each session of the engine with IDENT
(setup, hold, paths across the tile edges, least margin to a share); the
engine before the ECO read setup +30.0 ps and hold +8.7 ps. The least
margin, 16.4 ps, is ``u_tile_sw``'s ``casc_out_`` hold at FF (16.6 ps in
release 1.5). Not applicable: antennas (the kit has no antenna rules),
rebuilt and faults (nothing listed), record (the run wrote
``runs/signoff.csv`` with ``--record`` and compared nothing), frozen at the
tile and the engine before the ECO, and levels at the tile. Both goals of
``cell_area_um2`` passed at all three configurations.

The frozen check of ``sparse_engine-ident`` compared the ECO's layout with
the engine's routed DEF of the same run: ports, pins, pin order, outline,
clock tree and placement passed, and its goals read 47 cells added (at most
90), 0 moved (at most 0) and 88 nets rerouted (at most 100). Equivalence
proved the ECO's netlist equal to the synthesis of the patched RTL, and the
testbench, with the ``ident`` run expecting 0x0106, passed on the patched
RTL and both netlists.

.. table:: Table 1. Figures of run S27

   ==============================  ==============  ==============  ==============
   Figure                          Tile            Engine          Engine with
                                                                   IDENT
   ==============================  ==============  ==============  ==============
   Setup slack, func SS            +29.0 ps        +31.7 ps        +32.4 ps
   Hold slack, func FF             +4.9 ps         +8.6 ps         +9.1 ps
   Setup slack, shift SS           +5,747.3 ps     +6,532.2 ps     +6,533.1 ps
   Hold slack, shift FF            +4.9 ps         +8.6 ps         +9.1 ps
   Die                             149.5 x 108.5   360.5 x 228.4   360.5 x 228.4
                                   um              um              um
   Cells, synthesis                25,507          23,632          23,596
   Cells, routed                   31,196          33,130          33,193
   Standard-cell area              4,783.46 um2    5,892.17 um2    5,896.66 um2
   Sign-off DRC violations         0               0               0
   Static IR drop, VDD and VSS     0.174%, 0.191%  0.887%, 1.139%  0.887%, 1.139%
   ==============================  ==============  ==============  ==============

The tile's worst setup path at sign-off runs from ``scan_in[1]`` to the scan
input of a cascade lane register in the functional mode, and its worst hold
from ``casc_in_data[34]`` to the sum bit it feeds; the engine's worst setup
and hold paths run from ``casc_in_data`` to the north station's
``launch_data`` registers. Table 2 gives the crosstalk reading of run S27
(``make crosstalk``, on sign-off's extraction), in ps.

.. table:: Table 2. Crosstalk reading of run S27

   ======  =====  ======  =======  ==========  =======  =======
   Level   Mode   Corner  Plain    Crosstalk   Failing  Verdict
   ======  =====  ======  =======  ==========  =======  =======
   tile    func   SS      29.8     9.9         0        PASS
   tile    func   FF      5.6      3.7         0        PASS
   tile    shift  SS      5748.5   5631.9      0        PASS
   tile    shift  FF      5.6      3.7         0        PASS
   engine  func   SS      32.1     4.5         0        PASS
   engine  func   FF      9.1      3.9         0        PASS
   engine  shift  SS      6533.1   6503.9      0        PASS
   engine  shift  FF      9.1      3.9         0        PASS
   flat    func   SS      29.8     10.4        0        PASS
   flat    func   FF      9.1      3.2         0        PASS
   flat    shift  SS      6531.0   6502.3      0        PASS
   flat    shift  FF      9.1      3.2         0        PASS
   ======  =====  ======  =======  ==========  =======  =======

The tile's nearest endpoints are cascade lane registers (setup at SS on
``u_cascade.g_sum[3].data_q[30]``, hold at FF on ``g_sum[0].data_q[34]``),
the engine's and the flat ones the north station's ``launch_data``
registers behind ``casc_in_data`` (setup on ``launch_data[316]``, hold on
``launch_data[160]``). The engine's setup in the reading, +4.5 ps, is less
than release 1.5's +13.0 ps; those paths lose 27.6 ps to the crosstalk
terms. The tile is trial Z8's, figure for figure.

After the sign-off the same build gave ``make handoff`` and ``make
handoff-sdc-check``, whose hand-off SDC matched the source SDC to
0.0000 ps in 48 figures of each mode at SS, TT and FF, ``make
integration-tables TABLES_RUN=S27``, whose tables stand in the integration
guide, ``make cell-breakdown``, ``make clock-nets`` and the pictures of the
routed top, its clock tree and the routed tile. Layout added 5,902 cells to
the tile (target 5,969) and 9,650 to the top (target 12,500). The clock
nets carry 23.2% of their capacitance as coupling in the tile and 27.9% at
the top on sign-off's extraction (22.7% and 27.6% in release 1.5), with
clock pin slews of at most 63.7 and 57.5 ps.

Run S26, the same command on commit 647677f before the release number
moved to 0x0106, was stopped in the tile's layout.

Release run
-----------

Run R7 is ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--release`` on a fresh
clone of commit 280812c, the release commit, which adds to 8e11171 only
documents, run records, the layout pictures and ``runs/signoff.csv`` of run
S27. It took 50 min 0 s and ended with exit status 0::

   SIGNOFF PASS sparse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sparse_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sparse_engine-ident: 31 passed; not applicable: antenna, rebuilt, faults
   flat timing PASS
   crosstalk: every session passes

Each configuration ran with ``release: true``, and its record check passed
all 19 items: no figure missing from ``runs/signoff.csv`` or from the run,
and each recorded figure equal to S27's. The routed DEFs of the tile, the
engine and the engine with IDENT were the same as S27's, the crosstalk
reading gave the same twelve sessions, and every other project check passed
on both engines, as in S27. On R7's build ``make handoff`` and ``make
handoff-sdc-check`` passed again (0.0000 ps in 48 figures of each mode at
SS, TT and FF). CI (``.ci/run`` on a clean clone of 280812c with an empty
HOME, run on this machine beside R7) ended with 18 passed, 0 failed in
9 min 7 s.
