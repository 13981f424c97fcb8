Release 1.5 sign-off
====================

Run S24 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh
clone of commit 1127ba1 with an empty build folder. It synthesized, placed,
routed and merged the tile and the engine, patched copies of the RTL and
testbench with the release number 0x0105, synthesized the patched copy, ran
the IDENT ECO on the engine's routed database and merged its GDS. It then
ran the sign-off command on ``sparse_tile``, ``sparse_engine`` and
``sparse_engine-ident``, and the project's own checks on both engines. It
took 53 min 42 s and ended with exit status 2, because the crosstalk reading
of the tile failed::

   SIGNOFF PASS sparse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sparse_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sparse_engine-ident: 30 passed; not applicable: antenna, rebuilt, faults, record
   check_floorplan: PASS                (tile, both engines)
   ABUTMENT PASS                        (both engines)
   check_utilization_channels_slvt: PASS
   pass  VDD drop 0.174 + 0.888 = 1.061% of the supply (at most 3%)
   pass  VSS drop 0.188 + 1.139 = 1.327% of the supply (at most 3%)
   SCAN SHIFT sparse_tile PASS  4 chains, 1518 to 1519 flops, 1583 shift cycles
   SCAN SHIFT sparse_engine PASS  20 chains, 1520 to 2496 flops, 2560 shift cycles
   SCAN SHIFT sparse_engine PASS  20 chains, 1520 to 2497 flops, 2561 shift cycles   (with IDENT)
   RESET XCHECK ... PASS                (RTL and synthesis, tile, engine, patched engine)
   func   SS         36.2     31.0    127.8     26.1  PASS                          (with IDENT)
   func   FF        154.4      4.0     54.3     16.6  PASS
   shift  SS       6553.1     31.0    127.8     26.1  PASS
   shift  FF       6734.0      4.0     54.3     16.6  PASS
   flat timing PASS
   crosstalk tile func SS: worst -13.1 ps, 11 failing  FAIL
   crosstalk: 1 problems

The flat rows are the worst slack of each session of the engine with IDENT
(setup, hold, paths across the tile edges, least margin to a share); the
engine before the ECO read setup +37.5 ps and hold +3.9 ps. The least
margin, 16.6 ps, is ``u_tile_sw``'s ``casc_out_`` hold at FF (8.9 ps in
release 1.4). Not applicable: antennas (the kit has no antenna rules),
rebuilt and faults (nothing listed), record (the run wrote
``runs/signoff.csv`` with ``--record`` and compared nothing), frozen at the
tile and the engine before the ECO, and levels at the tile. Both goals of
``cell_area_um2`` passed at all three configurations.

The frozen check of ``sparse_engine-ident`` compared the ECO's layout with
the engine's routed DEF of the same run: ports, pins, pin order, outline,
clock tree and placement passed, and its goals read 46 cells added (at most
90), 0 moved (at most 0), 0 resized and 95 nets rerouted (at most 100).
Equivalence proved the ECO's netlist equal to the synthesis of the patched
RTL, and the testbench, with the ``ident`` run expecting 0x0105, passed on
the patched RTL and both netlists. The ECO read two address nets of the
start through two of its own inverters and two through new buffers, each
at the net's port buffer (``ident_eco.rpt``).

.. table:: Table 1. Figures of run S24

   ==============================  ==============  ==============  ==============
   Figure                          Tile            Engine          Engine with
                                                                   IDENT
   ==============================  ==============  ==============  ==============
   Setup slack, func SS            +22.5 ps        +34.9 ps        +35.2 ps
   Hold slack, func FF             +7.0 ps         +7.2 ps         +6.8 ps
   Setup slack, shift SS           +5,751.5 ps     +6,554.9 ps     +6,554.8 ps
   Hold slack, shift FF            +7.0 ps         +7.2 ps         +6.8 ps
   Die                             149.5 x 108.5   360.5 x 228.4   360.5 x 228.4
                                   um              um              um
   Cells, synthesis                25,507          23,631          23,659
   Cells, routed                   31,306          33,351          33,413
   Standard-cell area              4,785.29 um2    5,935.50 um2    5,939.92 um2
   Sign-off DRC violations         0               0               0
   Static IR drop, VDD and VSS     0.174%, 0.188%  0.888%, 1.139%  0.888%, 1.139%
   ==============================  ==============  ==============  ==============

Table 2 gives the crosstalk reading of run S24 (``make crosstalk``, on
sign-off's extraction), in ps.

.. table:: Table 2. Crosstalk reading of run S24

   ======  =====  ======  =======  ==========  =======  =======
   Level   Mode   Corner  Plain    Crosstalk   Failing  Verdict
   ======  =====  ======  =======  ==========  =======  =======
   tile    func   SS      10.3     -13.1       11       FAIL
   tile    func   FF      7.2      3.8         0        PASS
   tile    shift  SS      5750.9   5641.0      0        PASS
   tile    shift  FF      7.2      3.8         0        PASS
   engine  func   SS      35.2     13.0        0        PASS
   engine  func   FF      6.9      4.2         0        PASS
   engine  shift  SS      6554.7   6519.1      0        PASS
   engine  shift  FF      6.9      4.2         0        PASS
   flat    func   SS      36.2     8.2         0        PASS
   flat    func   FF      4.0      0.8         0        PASS
   flat    shift  SS      6553.1   6516.4      0        PASS
   flat    shift  FF      4.0      0.8         0        PASS
   ======  =====  ======  =======  ==========  =======  =======

The tile's worst endpoint is ``scan_out[3]`` (plain +10.3 ps, crosstalk
-13.1 ps), whose launching register, the last of scan chain 3, stands some
56 um east and 41 um north of the port and is clocked 33 ps after the
register that the port delays refer to; the other ten are cascade adders
behind ``casc_in_data`` (-3.8 to -0.0 ps). The tile is S21's and S23's,
figure for figure.

After the sign-off the same build gave ``make handoff`` and ``make
handoff-sdc-check``, whose hand-off SDC matched the source SDC to
0.0000 ps in 48 figures of each mode at SS, TT and FF, ``make
integration-tables TABLES_RUN=S24``, whose tables stand in the integration
guide, ``make cell-breakdown``, ``make clock-nets`` and the pictures of the
routed top, its clock tree and the routed tile. The clock nets carry 22.7%
of their capacitance as coupling in the tile and 27.6% at the top on
sign-off's extraction (24.8% and 30.7% in release 1.4), with clock pin
slews of at most 60.2 and 42.1 ps.

Runs S21 and S23, the same command on commits 02e8599 and e992b0d, are in
the run record *Crosstalk closure and clock network*, section 8: S21 missed
the IDENT ECO's goal of rerouted nets (102), and S23 passed the sign-off
command at all three configurations and missed the crosstalk reading of the
engine with IDENT by 0.1 ps.

Release run
-----------

Run R6 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` on a fresh
clone of commit e91b6f0, the release commit, which adds to 1127ba1 only
documents, run records, the layout pictures and ``runs/signoff.csv`` of run
S24. It took 54 min 55 s, part of it beside a CI run of the same commit, and
ended with exit status 2, on the same crosstalk reading of the tile as S24::

   SIGNOFF PASS sparse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sparse_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sparse_engine-ident: 31 passed; not applicable: antenna, rebuilt, faults
   flat timing PASS
   crosstalk tile func SS: worst -13.1 ps, 11 failing  FAIL

Each configuration ran with ``release: true``, and its record check passed
all 19 items: no figure missing from ``runs/signoff.csv`` or from the run,
and each recorded figure equal to S24's. The routed DEFs of the tile, the
engine and the engine with IDENT were the same as S24's, the crosstalk
reading gave the same twelve sessions, and every other project check passed
on both engines, as in S24. On R6's build ``make handoff`` and ``make
handoff-sdc-check`` passed again (0.0000 ps in 48 figures of each mode at
SS, TT and FF). CI (``.ci/run`` on a clean clone of e91b6f0 with an empty
HOME, run on this machine beside R6) ended with 18 passed, 0 failed in
10 min 37 s.

