Release sign-off
================

Run S3 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh
clone of commit 2a91426 with an empty build folder. It synthesized, placed,
routed and merged both levels, ran the sign-off command on the tile and then
on the engine, and then the project's own checks. It took 36 min 45 s and
ended with exit status 0::

   SIGNOFF PASS sparse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sparse_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check_floorplan: PASS                (tile and engine)
   abutment: 1543 pin shapes, 385 cascade pins joined, 0 faults
   pass  VDD drop 0.174 + 0.890 = 1.064% of the supply (at most 3%)
   pass  VSS drop 0.225 + 1.142 = 1.367% of the supply (at most 3%)
   SCAN SHIFT sparse_tile PASS  4 chains, 1518 to 1519 flops, 1583 shift cycles
   SCAN SHIFT sparse_engine PASS  20 chains, 1520 to 2496 flops, 2560 shift cycles
   RESET XCHECK sparse_tile RTL PASS ... sparse_engine netlist PASS
   func   SS         25.5     34.3    132.9     36.2  PASS
   func   FF        153.5      8.2     47.4     17.5  PASS
   shift  SS       6509.2     34.3    132.9     54.9  PASS
   shift  FF       6715.8      8.2     47.4     17.5  PASS
   flat timing PASS

The last four tables are the flat check's worst slack of each session
(setup, hold, paths across the tile edges, least margin to a share). Not
applicable at both levels: antennas (the kit has no antenna rules), frozen,
rebuilt and faults (nothing listed) and record (the run wrote
``runs/signoff.csv`` with ``--record`` and compared nothing). ``levels`` is
not applicable to the tile, which holds no hardened block.

.. table:: Table 1. Figures of run S3

   ==============================  ==============  ==============
   Figure                          Tile            Engine
   ==============================  ==============  ==============
   Setup slack, func SS            +3.9 ps         +28.2 ps
   Hold slack, func FF             +3.3 ps         +6.9 ps
   Setup slack, shift SS           +6,475.8 ps     +6,515.9 ps
   Die                             149.5 x 108.5   360.5 x 228.4
                                   um              um
   Cells, synthesis                25,507          23,626
   Cells, routed                   32,011          42,501
   Router violations, DRC          0, 0            0, 0
   Static IR drop, VDD and VSS     0.174%, 0.225%  0.890%, 1.142%
   Power, workload at TT           62.3 mW         258.7 mW
   Mutants caught, all / control   93.3% / 95%     100% / 95%
   ==============================  ==============  ==============

IR drop and power rest on the abstract macro model and are estimates. The
engine's DEF is the same file as that of development run E19, and the tile's
the same as in S2, whose figures equal those of T7, so the flow repeats from
committed files.


Release run
-----------

Run R1 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` on a fresh
clone of the release commit 233e86d, which changes only
documents and run records after 2a91426. It took 36 min 19 s and ended with
exit status 0::

   SIGNOFF PASS sparse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sparse_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       19 of 19 items passed, 0 s
   SCAN SHIFT sparse_engine PASS  20 chains, 1520 to 2496 flops, 2560 shift cycles
   flat timing PASS

With ``--release`` the record check compared each level's figures with
``runs/signoff.csv`` of run S3 and found them within its 2%, and both
reports carry ``release: true``. Every figure of Table 1 came out the same,
every own check passed with the figures given above for S3, and the routed
DEF of both levels is the same file as in S3.
