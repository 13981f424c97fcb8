Release 1.1 sign-off
====================

Run S4 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh
clone of commit b26d1cb with an empty build folder. It synthesized, placed,
routed and merged the tile and the frozen engine, patched copies of the RTL
and testbench, synthesized the patched copy, ran the ECO on the frozen
engine's routed database and merged its GDS. It then ran the sign-off
command on ``sparse_tile``, ``sparse_engine`` and ``sparse_engine-ident``,
and the project's own checks on both engines. It took 63 min 23 s and ended
with exit status 0::

   SIGNOFF PASS sparse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sparse_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sparse_engine-ident: 30 passed; not applicable: antenna, rebuilt, faults, record
   check_floorplan: PASS                (tile, both engines)
   ABUTMENT PASS                        (both engines, 385 cascade pins joined, 0 faults)
   pass  VDD drop 0.174 + 0.890 = 1.064% of the supply (at most 3%)
   pass  VSS drop 0.174 + 1.143 = 1.317% of the supply (at most 3%)
   SCAN SHIFT sparse_tile PASS  4 chains, 1518 to 1519 flops, 1583 shift cycles
   SCAN SHIFT sparse_engine PASS  20 chains, 1520 to 2496 flops, 2560 shift cycles
   SCAN SHIFT sparse_engine PASS  20 chains, 1520 to 2497 flops, 2561 shift cycles   (release 1.1)
   RESET XCHECK ... PASS                (RTL and synthesis, tile, frozen engine, patched engine)
   func   SS         22.3     24.9    135.7     55.0  PASS                          (release 1.1)
   func   FF        149.9      8.1     51.6     19.1  PASS
   shift  SS       6500.9     24.9    135.7     55.0  PASS
   shift  FF       6717.6      8.1     51.6     19.1  PASS
   flat timing PASS

The four rows are the flat check's worst slack of each session of the
release 1.1 engine (setup, hold, paths across the tile edges, least margin
to a share). The frozen engine's flat timing gave the same to within 0.7 ps.
Not applicable: antennas (the kit has no antenna rules), rebuilt and faults
(nothing listed), record (the run wrote ``runs/signoff.csv`` with
``--record`` and compared nothing), frozen at the tile and the frozen engine,
and levels at the tile.

The frozen check of ``sparse_engine-ident`` compared the ECO's layout with
the frozen engine's routed DEF of the same run: ports, pins, pin order,
outline, clock tree (the IDENT register listed as its one new sink) and
placement passed, and its goals read 43 cells added (at most 90), 0 moved
(at most 0) and 79 nets rerouted (at most 100). Equivalence proved the ECO's
netlist equal to the synthesis of the patched RTL, and the testbench, with
the ``ident`` run, passed on the patched RTL and both netlists.

.. table:: Table 1. Figures of run S4

   ==============================  ==============  ==============  ==============
   Figure                          Tile            Engine, frozen  Engine, 1.1
   ==============================  ==============  ==============  ==============
   Setup slack, func SS            +2.5 ps         +24.7 ps        +24.4 ps
   Hold slack, func FF             +4.4 ps         +6.3 ps         +6.3 ps
   Setup slack, shift SS           +5,769.2 ps     +6,505.1 ps     +6,504.7 ps
   Hold slack, shift FF            +4.4 ps         +6.3 ps         +6.3 ps
   Die                             149.5 x 108.5   360.5 x 228.4   360.5 x 228.4
                                   um              um              um
   Cells, synthesis                25,507          23,633          23,662
   Cells, routed                   32,139          42,411          42,470
   Router violations, DRC          0, 0            0, 0            0, 0
   Static IR drop, VDD and VSS     0.174%, 0.174%  0.890%, 1.143%  0.890%, 1.143%
   Power, workload at TT           62.3 mW         258.7 mW        258.7 mW
   Mutants caught, all / control   93.3% / 95%     100% / 95%      100% / 95%
   ==============================  ==============  ==============  ==============

IR drop and power rest on the abstract macro model and are estimates, and
the sign-off's power figure counts the macros twice (Specification, section
12.5). The synthesis count of release 1.1 is that of the patched RTL, whose
netlist the ECO's layout was proved equal to. The tile changed from release
1.0 (run S3: setup +3.9 ps, hold +3.3 ps) by its ``scan_en`` port buffer and
hold repair (run record *Scan enable timed in shift*).


Release run
-----------

Run R2 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` on a fresh
clone of the release commit 25c71fe, which changes only documents, run
records and the cell breakdown's report after b26d1cb. It took 59 min 43 s
and ended with exit status 0::

   SIGNOFF PASS sparse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sparse_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sparse_engine-ident: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       19 of 19 items passed, 0 s          (at each of the three)
   SCAN SHIFT sparse_engine PASS  20 chains, 1520 to 2497 flops, 2561 shift cycles
   flat timing PASS

With ``--release`` the record check compared each configuration's figures
with ``runs/signoff.csv`` of run S4 and found them within its 2%, and the
three reports carry ``release: true``. Every figure of Table 1 came out the
same, every own check passed on both engines with the figures given above
for S4, and the routed DEFs of the tile, the frozen engine and the ECO's
engine are the same files as in S4.
