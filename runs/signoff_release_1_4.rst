Release 1.4 sign-off
====================

Run S16 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh
clone of commit ba5cb8a with an empty build folder. It synthesized, placed,
routed and merged the tile and the engine, patched copies of the RTL and
testbench with the release number 0x0104, synthesized the patched copy, ran
the IDENT ECO on the engine's routed database and merged its GDS. It then
ran the sign-off command on ``sparse_tile``, ``sparse_engine`` and
``sparse_engine-ident``, and the project's own checks on both engines. It
took 49 min 6 s, part of it beside other runs on the same machine, and ended
with exit status 2, because the crosstalk reading of the tile failed::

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
   func   SS         42.5     16.6    123.5     31.4  PASS                          (with IDENT)
   func   FF        149.1      6.8     44.0      8.9  PASS
   shift  SS       6540.2     16.6    123.5     31.4  PASS
   shift  FF       6734.8      6.8     44.0      8.9  PASS
   flat timing PASS
   crosstalk tile func SS: worst -9.9 ps, 4 failing  FAIL
   crosstalk: 1 problems

The flat rows are the worst slack of each session of the engine with IDENT
(setup, hold, paths across the tile edges, least margin to a share); the
engine before the ECO read setup +41.0 ps and hold +6.8 ps. The least
margin, 8.9 ps, is ``u_tile_ne``'s ``status_`` hold at FF, which the check
marks thin (under 10 ps) and passes; ``u_tile_sw``'s ``casc_out_`` hold at
FF follows at 9.8 ps. Not applicable: antennas (the kit has no antenna
rules), rebuilt and faults (nothing listed), record (the run wrote
``runs/signoff.csv`` with ``--record`` and compared nothing), frozen at the
tile and the engine before the ECO, and levels at the tile. Both goals of
``cell_area_um2`` passed at all three configurations.

The frozen check of ``sparse_engine-ident`` compared the ECO's layout with
the engine's routed DEF of the same run: ports, pins, pin order, outline,
clock tree and placement passed, and its goals read 45 cells added (at most
90), 0 moved (at most 0), 1 resized and 88 nets rerouted (at most 100).
Equivalence proved the ECO's netlist equal to the synthesis of the patched
RTL, and the testbench, with the ``ident`` run expecting 0x0104, passed on
the patched RTL and both netlists.

.. table:: Table 1. Figures of run S16

   ==============================  ==============  ==============  ==============
   Figure                          Tile            Engine          Engine with
                                                                   IDENT
   ==============================  ==============  ==============  ==============
   Setup slack, func SS            +17.0 ps        +39.0 ps        +36.5 ps
   Hold slack, func FF             +12.8 ps        +8.3 ps         +8.3 ps
   Setup slack, shift SS           +5,636.5 ps     +6,537.8 ps     +6,535.3 ps
   Hold slack, shift FF            +12.8 ps        +8.3 ps         +8.3 ps
   Die                             149.5 x 108.5   360.5 x 228.4   360.5 x 228.4
                                   um              um              um
   Cells, synthesis                25,507          23,637          23,640
   Cells, routed                   31,136          33,567          33,628
   Standard-cell area              4,747.39 um2    5,930.79 um2    5,935.14 um2
   Sign-off DRC violations         0               0               0
   Static IR drop, VDD and VSS     0.174%, 0.218%  0.887%, 1.138%  0.887%, 1.138%
   ==============================  ==============  ==============  ==============

Table 2 gives the crosstalk reading of run S16 (``make crosstalk``, on
sign-off's extraction), in ps.

.. table:: Table 2. Crosstalk reading of run S16

   ======  =====  ======  =======  ==========  =======  =======
   Level   Mode   Corner  Plain    Crosstalk   Failing  Verdict
   ======  =====  ======  =======  ==========  =======  =======
   tile    func   SS      12.9     -9.9        4        FAIL
   tile    func   FF      12.4     9.0         0        PASS
   tile    shift  SS      5636.4   5521.1      0        PASS
   tile    shift  FF      12.4     9.0         0        PASS
   engine  func   SS      37.3     11.2        0        PASS
   engine  func   FF      8.4      5.3         0        PASS
   engine  shift  SS      6536.3   6496.0      0        PASS
   engine  shift  FF      8.4      5.3         0        PASS
   flat    func   SS      42.5     7.1         0        PASS
   flat    func   FF      6.8      1.6         0        PASS
   flat    shift  SS      6540.2   6496.6      0        PASS
   flat    shift  FF      6.8      1.6         0        PASS
   ======  =====  ======  =======  ==========  =======  =======

After the sign-off the same build gave ``make handoff`` and ``make
handoff-sdc-check``, whose hand-off SDC matched the source SDC to
0.0000 ps in 48 figures of each mode at SS, TT and FF, ``make
integration-tables TABLES_RUN=S16``, whose tables stand in the integration
guide, ``make cell-breakdown``, ``make clock-nets`` and the pictures of the
routed top and its clock tree. A first ``make cell-breakdown`` run beside
``make handoff`` in the same build stopped on a stage summary that the
other was rewriting; run again alone, it passed.

Run S15, the same command on commit f1bed4f in a folder beside which no
locked limits lie (the lock check not applicable), failed the electrical
check of ``sparse_engine`` and ``sparse_engine-ident`` on ``test_mode``'s
slew and the flat crosstalk reading at FF on one endpoint; both are in the
run record *Crosstalk closure and clock network*, section 7.

Release run
-----------

Run R5 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` on a fresh
clone of commit 78e1c2c, the release commit, which adds to ba5cb8a only
documents, run records, the layout pictures and ``runs/signoff.csv`` of run
S16. It took 49 min 9 s, part of it beside a CI run of the same commit, and
ended with exit status 2, on the same crosstalk reading of the tile as S16::

   SIGNOFF PASS sparse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sparse_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sparse_engine-ident: 31 passed; not applicable: antenna, rebuilt, faults
   flat timing PASS
   crosstalk tile func SS: worst -9.9 ps, 4 failing  FAIL

Each configuration ran with ``release: true``, and its record check passed
all 19 items: no figure missing from ``runs/signoff.csv`` or from the run,
and each of the 17 recorded figures equal to S16's. The routed DEFs of the
tile, the engine and the engine with IDENT were the same as S16's, the
crosstalk reading gave the same twelve sessions, and every other project
check passed on both engines, as in S16. On R5's build ``make handoff`` and
``make handoff-sdc-check`` passed again (0.0000 ps in 48 figures of each mode at SS, TT and FF). CI (``.ci/run`` on a clean
clone of 78e1c2c with an empty HOME, run on this machine beside R5) ended
with 18 passed, 0 failed in 10 min 58 s.
