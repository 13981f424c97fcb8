Release 1.2 sign-off
====================

Run S10 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh
clone of commit 56d52fa with an empty build folder. It synthesized, placed,
routed and merged the tile and the engine, patched copies of the RTL and
testbench with the release number 0x0102, synthesized the patched copy, ran
the IDENT ECO on the engine's routed database and merged its GDS. It then
ran the sign-off command on ``sparse_tile``, ``sparse_engine`` and
``sparse_engine-ident``, and the project's own checks on both engines. It
took 38 min 27 s and ended with exit status 0::

   SIGNOFF PASS sparse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sparse_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sparse_engine-ident: 30 passed; not applicable: antenna, rebuilt, faults, record
   check_floorplan: PASS                (tile, both engines)
   ABUTMENT PASS                        (both engines)
   check_utilization_channels_slvt: PASS
   pass  VDD drop 0.182 + 0.886 = 1.068% of the supply (at most 3%)
   pass  VSS drop 0.207 + 1.137 = 1.343% of the supply (at most 3%)
   SCAN SHIFT sparse_tile PASS  4 chains, 1518 to 1519 flops, 1583 shift cycles
   SCAN SHIFT sparse_engine PASS  20 chains, 1520 to 2496 flops, 2560 shift cycles
   SCAN SHIFT sparse_engine PASS  20 chains, 1520 to 2497 flops, 2561 shift cycles   (with IDENT)
   RESET XCHECK ... PASS                (RTL and synthesis, tile, engine, patched engine)
   func   SS         15.3     32.1    127.0     50.1  PASS                          (with IDENT)
   func   FF        156.9      7.0     51.5     25.6  PASS
   shift  SS       6486.3     32.1    127.0     50.1  PASS
   shift  FF       6719.3      7.0     51.5     25.6  PASS
   flat timing PASS

The four rows are the flat check's worst slack of each session of the
engine with IDENT (setup, hold, paths across the tile edges, least margin to
a share); the engine before the ECO read setup +16.5 ps and hold +5.1 ps
with the same share margins. Not applicable: antennas (the kit has no
antenna rules), rebuilt and faults (nothing listed), record (the run wrote
``runs/signoff.csv`` with ``--record`` and compared nothing), frozen at the
tile and the engine before the ECO, and levels at the tile. Both goals of
``cell_area_um2`` passed at all three configurations.

The frozen check of ``sparse_engine-ident`` compared the ECO's layout with
the engine's routed DEF of the same run: ports, pins, pin order, outline,
clock tree and placement passed, and its goals read 42 cells added (at most
90), 0 moved (at most 0) and 80 nets rerouted (at most 100). Equivalence
proved the ECO's netlist equal to the synthesis of the patched RTL, and the
testbench, with the ``ident`` run expecting 0x0102, passed on the patched
RTL and both netlists.

.. table:: Table 1. Figures of run S10

   ==============================  ==============  ==============  ==============
   Figure                          Tile            Engine          Engine with
                                                                   IDENT
   ==============================  ==============  ==============  ==============
   Setup slack, func SS            +6.8 ps         +14.8 ps        +13.5 ps
   Hold slack, func FF             +0.5 ps         +3.0 ps         +3.0 ps
   Setup slack, shift SS           +5,639.0 ps     +6,489.9 ps     +6,488.5 ps
   Hold slack, shift FF            +0.5 ps         +3.0 ps         +3.0 ps
   Die                             149.5 x 108.5   360.5 x 228.4   360.5 x 228.4
                                   um              um              um
   Cells, synthesis                25,507          23,646          23,653
   Cells, routed                   29,562          32,375          32,433
   Standard-cell area              4,638.03 um2    5,712.08 um2    5,716.21 um2
   Router violations, DRC          0, 0            0, 0            0, 0
   Static IR drop, VDD and VSS     0.182%, 0.207%  0.886%, 1.137%  0.886%, 1.137%
   ==============================  ==============  ==============  ==============

Run S9, the same command on commit c83db7b, whose layouts are the same,
gave the same sign-off figures and failed only the project's scan shift
check, whose chain tracer did not take the clock inverter CKINVDCx14 for an
inverter (fixed in 56d52fa; record *Recovery of layout-added cells,
release 1.2*, section 5).

Release run
-----------

Run R3 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` on a fresh
clone of commit 5a4e54b, the release commit, which adds to 56d52fa only
documents, run records, the layout pictures and ``runs/signoff.csv`` of run
S10. It took 40 min 8 s and ended with exit status 0::

   SIGNOFF PASS sparse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sparse_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sparse_engine-ident: 31 passed; not applicable: antenna, rebuilt, faults
   SCAN SHIFT sparse_engine PASS  20 chains, 1520 to 2497 flops, 2561 shift cycles   (with IDENT)
   flat timing PASS

Each configuration ran with ``release: true``, and its record check
compared 19 figures with ``runs/signoff.csv`` and found all 19 within 2%.
The routed DEFs of the tile, the engine and the engine with IDENT were the
same as S10's, and every project check passed on both engines, as in S10.
CI (``.ci/run`` on a clean clone of 5a4e54b with an empty HOME) ended with
18 passed, 0 failed in 8 min 52 s.
