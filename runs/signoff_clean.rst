Clean sign-off of both levels
=============================

``make signoff`` was run on a fresh clone of commit 77da84d with an empty
build folder. It synthesized, placed, routed and merged both levels, ran the
sign-off command on the tile and then on the engine, and then the project's
own checks. It took 26 min 27 s on 8 threads per layout step::

   SIGNOFF PASS sparse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS sparse_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check_floorplan: PASS              (tile and engine)
   ABUTMENT PASS
   check_utilization_channels_slvt: PASS
   check_ir_drop: PASS
   SCAN SHIFT sparse_tile PASS  4 chains, 1518 to 1519 flops, 1583 shift cycles
   SCAN SHIFT sparse_engine PASS  20 chains, 1518 to 2496 flops, 2560 shift cycles
   RESET XCHECK sparse_tile RTL PASS ... sparse_engine netlist PASS
   flat timing func SS: setup 25.0 ps, hold 24.0 ps  PASS
   flat timing func FF: setup 159.5 ps, hold 5.2 ps  PASS

The sign-off command's record check compared both levels' figures with
``runs/signoff.csv`` from runs T7 and E7 and found them within its 2%, and
the flat figures equal those of run F5, so the flow repeats from committed
files. The open item of ``signoff/pending`` (the ``casc_in_`` share of
``u_tile_se``) is unchanged by this run.
