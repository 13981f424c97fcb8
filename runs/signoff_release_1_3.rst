Release 1.3 sign-off
====================

Run S13 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh
clone of commit b5e740b with an empty build folder. It synthesized, placed,
routed and merged the tile and the engine, patched copies of the RTL and
testbench with the release number 0x0103, synthesized the patched copy, ran
the IDENT ECO on the engine's routed database and merged its GDS. It then
ran the sign-off command on ``sparse_tile``, ``sparse_engine`` and
``sparse_engine-ident``, and the project's own checks on both engines. It
took 43 min 9 s and ended with exit status 2, because the crosstalk reading
of the tile failed::

   SIGNOFF PASS sparse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sparse_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sparse_engine-ident: 30 passed; not applicable: antenna, rebuilt, faults, record
   check_floorplan: PASS                (tile, both engines)
   ABUTMENT PASS                        (both engines)
   check_utilization_channels_slvt: PASS
   pass  VDD drop 0.174 + 0.887 = 1.061% of the supply (at most 3%)
   pass  VSS drop 0.218 + 1.138 = 1.356% of the supply (at most 3%)
   SCAN SHIFT sparse_tile PASS  4 chains, 1518 to 1519 flops, 1583 shift cycles
   SCAN SHIFT sparse_engine PASS  20 chains, 1520 to 2496 flops, 2560 shift cycles
   SCAN SHIFT sparse_engine PASS  20 chains, 1520 to 2497 flops, 2561 shift cycles   (with IDENT)
   RESET XCHECK ... PASS                (RTL and synthesis, tile, engine, patched engine)
   func   SS         39.2     28.3    132.3     60.6  PASS                          (with IDENT)
   func   FF        142.6     12.6     52.6     23.2  PASS
   shift  SS       6515.3     28.3    132.3     60.6  PASS
   shift  FF       6724.9     12.6     52.6     23.2  PASS
   flat timing PASS
   crosstalk tile func SS: worst -9.9 ps, 4 failing  FAIL
   crosstalk: 1 problems

The flat rows are the worst slack of each session of the engine with IDENT
(setup, hold, paths across the tile edges, least margin to a share); the
engine before the ECO read setup +38.5 ps and hold +12.6 ps with the same
share margins. Not applicable: antennas (the kit has no antenna rules),
rebuilt and faults (nothing listed), record (the run wrote
``runs/signoff.csv`` with ``--record`` and compared nothing), frozen at the
tile and the engine before the ECO, and levels at the tile. Both goals of
``cell_area_um2`` passed at all three configurations.

The frozen check of ``sparse_engine-ident`` compared the ECO's layout with
the engine's routed DEF of the same run: ports, pins, pin order, outline,
clock tree and placement passed, and its goals read 45 cells added (at most
90), 0 moved (at most 0), 1 resized and 90 nets rerouted (at most 100).
Equivalence proved the ECO's netlist equal to the synthesis of the patched
RTL, and the testbench, with the ``ident`` run expecting 0x0103, passed on
the patched RTL and both netlists.

.. table:: Table 1. Figures of run S13

   ==============================  ==============  ==============  ==============
   Figure                          Tile            Engine          Engine with
                                                                   IDENT
   ==============================  ==============  ==============  ==============
   Setup slack, func SS            +17.0 ps        +35.3 ps        +35.6 ps
   Hold slack, func FF             +12.8 ps        +12.8 ps        +12.9 ps
   Setup slack, shift SS           +5,636.5 ps     +6,511.1 ps     +6,511.4 ps
   Hold slack, shift FF            +12.8 ps        +12.8 ps        +12.9 ps
   Die                             149.5 x 108.5   360.5 x 228.4   360.5 x 228.4
                                   um              um              um
   Cells, synthesis                25,507          23,637          23,633
   Cells, routed                   31,136          36,521          36,582
   Standard-cell area              4,747.39 um2    6,149.01 um2    6,153.36 um2
   Router violations, DRC          0, 0            0, 0            0, 0
   Static IR drop, VDD and VSS     0.174%, 0.218%  0.887%, 1.138%  0.887%, 1.138%
   ==============================  ==============  ==============  ==============

Table 2 gives the crosstalk reading of run S13 (``make crosstalk``, on
sign-off's extraction), in ps.

.. table:: Table 2. Crosstalk reading of run S13

   ======  =====  ======  =======  ==========  =======  =======
   Level   Mode   Corner  Plain    Crosstalk   Failing  Verdict
   ======  =====  ======  =======  ==========  =======  =======
   tile    func   SS      12.9     -9.9        4        FAIL
   tile    func   FF      12.4     9.0         0        PASS
   tile    shift  SS      5636.4   5521.1      0        PASS
   tile    shift  FF      12.4     9.0         0        PASS
   engine  func   SS      33.6     3.7         0        PASS
   engine  func   FF      12.9     8.1         0        PASS
   engine  shift  SS      6509.4   6476.9      0        PASS
   engine  shift  FF      12.9     8.1         0        PASS
   flat    func   SS      39.2     1.9         0        PASS
   flat    func   FF      12.6     3.3         0        PASS
   flat    shift  SS      6515.3   6467.5      0        PASS
   flat    shift  FF      12.6     3.3         0        PASS
   ======  =====  ======  =======  ==========  =======  =======

After the sign-off the same build gave the pictures, ``make
cell-breakdown``, ``make buffer-sources``, ``make hold-movement`` and
``make clock-nets``, then ``make handoff`` (33 s) and ``make
handoff-sdc-check``, whose hand-off SDC matched the source SDC to
0.0000 ps in 48 figures of each mode at SS, TT and FF, and ``make
integration-tables TABLES_RUN=S13``, whose tables stand in the integration
guide.

Runs S11 and S12, the same command on commits 725b326 and be63ba3, failed:
S11 the electrical check of both levels on one slew each, S12 the IDENT
ECO's goal of 100 rerouted nets (101). Both are in the run record
*Crosstalk closure and clock network*.

Release run
-----------

Run R4 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` on a fresh
clone of commit 45579a8, the release commit, which adds to b5e740b only
documents, run records, the layout pictures and ``runs/signoff.csv`` of run
S13. It took 42 min 40 s and ended with exit status 2, on the same crosstalk
reading of the tile as S13::

   SIGNOFF PASS sparse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sparse_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sparse_engine-ident: 31 passed; not applicable: antenna, rebuilt, faults
   SCAN SHIFT sparse_engine PASS  20 chains, 1520 to 2497 flops, 2561 shift cycles   (with IDENT)
   flat timing PASS
   crosstalk tile func SS: worst -9.9 ps, 4 failing  FAIL

Each configuration ran with ``release: true``, and its record check
compared 19 figures with ``runs/signoff.csv`` and found all 19 within 2%.
The routed DEFs of the tile, the engine and the engine with IDENT were the
same as S13's, the crosstalk reading gave the same twelve sessions, and
every other project check passed on both engines, as in S13. On R4's
build ``make handoff`` (35 s) and ``make handoff-sdc-check`` passed again
(0.0000 ps in 48 figures of each mode at SS, TT and FF), and ``make
integration-tables`` gave the figures of run S13. CI
(``.ci/run`` on a clean clone of 45579a8 with an empty HOME) ended with
18 passed, 0 failed in 8 min 53 s.
