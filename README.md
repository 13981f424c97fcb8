# Transposable 2:4 sparse weight engine

`sparse_engine` holds one copy of a 2:4 sparse FP8 (E4M3) weight matrix and
multiplies it by a vector in either orientation: W·x in row mode for the
forward pass and Wᵀ·g in column mode for the backward pass, both at 128
nonzero multiply-accumulates (256 dense-equivalent) per cycle. It is built on
ASAP7 at 1.06 GHz as four hardened `sparse_tile` partitions, each with four
256x64 value and four 256x32 index SRAM macros and 32 FP8 multipliers, around
a vertical spine that holds the register port, the sequencer, the cascade
stations and the FP32 conversion. Engines chain through their cascade ports.

![Routed engine](runs/sparse_engine_routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the notes for the chip and accelerator integrators are in
`doc/integration.rst`, the review of the plan is in `doc/design_review.rst`
and the tile's port budgets before and after the rebudget, with the flat
timing that judges them, are in `doc/budget_record.rst`.

## Status

Release 1.6 is commit 280812c, which records run S27 in `runs/signoff.csv`
and changes only documents, run records and the layout pictures after
commit 8e11171. Release 1.5 is commit e91b6f0, release 1.4
commit 78e1c2c, release 1.3 commit 45579a8, release 1.2 commit 5a4e54b,
release 1.1 commit 25c71fe and release 1.0 commit 233e86d. Releases are
named by their commit, and the repository carries no tags. IDENT (register
0x0009) reads 0x0106 in release 1.6, 0x0105 in release 1.5, 0x0104 in
release 1.4, 0x0103 in release 1.3, 0x0102 in release 1.2, 0x0101 in release
1.1 and 0 in release 1.0.

Release 1.6 is release 1.5 with the crosstalk reading met at every level
(`runs/crosstalk_closure.rst`, sections 10 and 11):

- Each scan chain starts at its register nearest the `scan_in` port and ends
  at its register nearest the `scan_out` port's buffer (commit 53f7ecf);
  release 1.5's worst crosstalk endpoint was `scan_out[3]`, launched some
  90 um from its port.
- The tile's eight cascade lanes, whose registers capture `casc_in` through
  the 48-bit add and launch `casc_out`, are clocked 5 ps after the tile's
  mean at SS by sizing each lane's clock gate and leaf buffers; the adders
  lost 17 to 20 ps to the crosstalk terms while `casc_out` kept 34 ps, and
  no cell change on the add gained time. The tile's port registers are
  judged at the middle of their clock arrival, as the mean is (commit
  772d7f6).
- The tile's routed ECO gives a register input that hold repair leaves
  under zero a buffer beside it, and a stronger driver to the long net that
  it cuts (commit 72df8e6).
- The top's routed ECO gives the long nets of hold paths without setup for
  a buffer double spacing and takes to RVT, by query, the cell that gains
  most hold while its setup keeps 15 ps (commit 647677f); the four tiles
  flat had missed hold at FF by 0.8 ps after the scan order change.

The RTL, the testbench (locked), the constraints, the limits, the pins, pin
order, outlines, power grids and clock routing rules of both levels are
those of release 1.5, so its LEFs place as before.

A `make signoff` from a clean checkout of 8e11171 (run S27, 54 min 51 s on
7 threads) rebuilt the tile, the engine and the ECO to GDS, gave SIGNOFF
PASS for `sparse_tile`, `sparse_engine` and `sparse_engine-ident`, and
every one of the project's own checks passed on both engines: floorplan and
scan targets, abutment of two engines, utilization, channels, SLVT share,
summed IR drop, scan shift through all 20 chains, the four-state reset
check, flat timing of the four tile instances in both modes at SS and FF
judged against the tile's shares, and the crosstalk reading of the tile,
the engine with IDENT and the four tiles flat in both modes, setup at SS
and hold at FF. It ended with exit status 0 (`runs/signoff_release_1_6.rst`),
the first run of the project to do so. `signoff/pending` is empty.
The release run R7, `make signoff` with `signoff run --release` on a clean
checkout of 280812c (50 min 0 s), gave SIGNOFF PASS for all three
configurations with the record check equal to S27 in every figure, the same
routed DEFs, the same crosstalk reading and own checks, and exit status 0.

Layout adds 5,902 cells to the tile (target 5,969) and 9,650 to the top
(target 12,500). On the placements of releases 1.2 and 1.3 the top's tree
holds 704 and 691 clock buffers (1.8%), and the port registers' spread at
the clock-tree stage changes by 2.9% at SS and 9.6% at FF; the spread of
all registers changes by 15% at SS and 9.6% at FF (runs C3, C4, K1, K2), so
the tree's skew does not yet hold within 10% at SS.

Run S25 (commit f7edd0b, the scan order change alone) passed the sign-off
command at all three configurations with the tile's crosstalk reading at
-1.2 ps on three cascade adders and the four tiles flat at -0.8 ps of hold;
it was not released. Release 1.5 (run S24, release run R6) passed the
sign-off command at all three configurations with the tile's crosstalk
reading at -13.1 ps.

## Targets and results

Each figure below comes from run S27 of commit 8e11171, the engine being
that of release 1.6 with IDENT, unless another source is named; release
1.5's figures (run S24) stand in brackets where they changed, and for the
crosstalk reading releases 1.4's (run S16) and 1.2's (run X2) too. Runs are
listed in `runs/runs.rst`. Figures that rest on the abstract SRAM model
(typical view only, 3.5 mW and 2 mW per macro assumed) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.06 GHz (943 ps) at SS 0.63 V 100 C, 35 ps setup uncertainty | setup slack +29.0 ps (tile; +22.5), +32.4 ps (engine; +35.2) | S27 |
| Hold | closed at FF, 8 ps hold uncertainty | +4.9 ps (tile; +7.0), +9.1 ps (engine; +6.8) | S27 |
| Scan shift at 100 MHz | setup and hold with `scan_en` timed | +5,747.3 / +4.9 ps (tile; +5,751.5 / +7.0), +6,533.1 / +9.1 ps (engine; +6,554.8 / +6.8) | S27 |
| Flat timing, four instances | setup and hold met at SS and FF | setup +29.8 ps, hold +9.1 ps, both modes (+36.2, +4.0) | S27 |
| One tile constraint set in all four contexts | every port group within its share and minimum delay | every group, 16.4 ps in hand at least (16.6), func and shift | S27 |
| Crosstalk reading, tile | setup at SS and hold at FF met, both modes | setup +9.9 ps, hold +3.7 ps (1.5: -13.1 on 11 endpoints, +3.8; 1.4: -9.9 on 4, +9.0; 1.2: -60.6, -11.2) | S27 (S24, S16, X2) |
| Crosstalk reading, engine with IDENT | setup at SS and hold at FF met, both modes | setup +4.5 ps, hold +3.9 ps (1.5: +13.0, +4.2; 1.4: +11.2, +5.3; 1.2: -134.7, -16.5) | S27 (S24, S16, X2) |
| Crosstalk reading, flat | setup at SS and hold at FF met, both modes, every instance | setup +10.4 ps, hold +3.2 ps (1.5: +8.2, +0.8; 1.4: +7.1, +1.6; 1.2: -112.0, -14.7) | S27 (S24, S16, X2) |
| Top clock tree | planned structure; buffers and skew within 10% across two placements | release 1.6's tree (as 1.5's) at the clock-tree stage on the placements of releases 1.2 and 1.3: 704 and 691 buffers (1.8%), port registers spread 10.5 and 10.8 ps at SS (2.9%), 8.3 and 9.1 ps at FF (9.6%), all registers 17.9 and 15.2 ps at SS (15%, not met), 13.5 and 14.8 ps at FF (9.6%); release 1.4's tree: 703 and 674 buffers (4.1%), port registers 17.4 and 19.8 ps at SS (14%), 16.3 and 20.5 ps at FF (26%). Routed in S27, port registers -7.5 to +13.4 ps at SS and -5.7 to +9.4 ps at FF of the mean (-4.7 to +6.5, -6.1 to +5.7) | C1 to C4 (crosstalk_closure.rst, Table 7), K1, K2, S27 |
| Clock nets | routing rules at both levels | coupled share of clock capacitance 23.2% in the tile and 27.9% at the top on sign-off's extraction (22.7%, 27.6%); clock pin slew at most 63.7 and 57.5 ps (60.2, 42.1); mean register arrival 178.3 and 332.5 ps at SS (177.8, 321.2) | S27 (`make clock-nets`) |
| Port budgets | operand 500, result 380, weight load and register 470, cascade 613 ps | in the SDC, sign-off `sdc` check passes | S27 |
| Row throughput | 128 nonzero MACs per cycle | 128 | bench `workload` |
| Column throughput | 128 nonzero MACs per cycle | 128; 128 downstream of a second engine | bench `workload`, `chain_pair` |
| Cascade latency | at most 8 cycles | 7 | bench `chain`, `chain_pair` |
| Tile outline | at most 16,400 um2 | 16,224 um2 (149.5 x 108.5 um) | S27 |
| Engine outline | at most 83,200 um2 | 82,334 um2 (360.5 x 228.4 um) | S27 |
| Tile utilization | 54% | 54.5% placed with scan | S27 |
| Channels between tiles | at most 12 um | 10.1 um west and east | S27 |
| SLVT share | at most 25% at each level | 0% in both levels | S27 |
| Static IR drop per rail | at most 3%, both levels summed | VDD 1.061%, VSS 1.330% (1.327%; estimates) | S27 |
| Size | 26,000 cells a tile, 15,000 at the top | 25,507 a tile, 23,632 at the top (23,631; synthesis) | S27 |
| Cells added by layout | at most 5,969 (tile) and 12,500 (top) | 5,902 (tile; 5,799), 9,650 (top; 9,720) | S27 |
| Standard-cell area, goals | at most 4,900 um2 (tile), 6,300 um2 (engine) | 4,783.46 um2 (4,785.29), 5,896.66 um2 with IDENT (5,939.92) | S27 |
| Scan | full scan, shift at 100 MHz | 20 chains of 1,520 to 2,497 flops at the engine's ports, all shifted | S27 |
| ECO of IDENT | frozen ports, pins, outline, clock tree, placement; goals of the plan | all held; 47 cells added, 0 moved, 88 nets rerouted (46, 0, 95) | S27 |
| Standard-cell power (workload, TT) | reported beside earlier releases | 16.07 mW a tile, 73.80 mW the engine (73.81; 73.52 in 1.4; 73.76 in 1.3; 72.20 in 1.2; 74.61 in 1.1); estimates | S27 (S24, S16, S13, S10, S4) |
| Power (workload, TT) | reported | 38.07 mW a tile, 161.80 mW the engine, macros counted once as assumed (161.81; estimates; Specification, Table 18) | S27 |

## Building

The tools the project needs are the installed `signoff` command (the
project's sign-off), the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
OpenROAD, KLayout, Verilator, Yosys with SymbiYosys and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, which
also gives their versions and the step each one runs. Every result is rebuilt
from committed files by `make`; `build/` is the output folder and is never
committed.

| Command | Result |
|---|---|
| `make bench` | the testbench's eleven runs against the RTL |
| `make -C tb chain-pair chain-pair-pulse` | two engines chained through their cascade ports |
| `make -C tests/proofs all` | the proofs that the surviving mutants change no port behaviour, bounded for the drain queue (about 40 minutes) |
| `make global-place-tile` | the tile through synthesis, floorplan, grid, scan and global placement |
| `make route-tile gds-tile views-tile` | the routed tile, its GDS and its LEF and Liberty per corner |
| `make route-top gds-top views-top` | the routed engine on the tile's views, with its timing ECO stage, its GDS and views |
| `make route-ident gds-ident views-ident` | the patched RTL synthesized and the IDENT ECO on the engine's routed database, its GDS and views (the released engine) |
| `make equiv-tile` | equivalence of the placed tile netlist with the RTL |
| `make flat-timing` | flat timing of all four tile instances at SS and FF in both modes, judged against the tile's shares |
| `make own-checks` | floorplan, abutment, utilization, channels, SLVT, summed IR drop, scan shift, reset and flat timing checks, and the crosstalk reading (tile, engine with IDENT, flat) |
| `make own-checks-ident` | the same checks on the engine with IDENT |
| `make signoff` | the tile, the engine and the ECO from a clean checkout to GDS, `signoff run` on `sparse_tile`, `sparse_engine` and `sparse_engine-ident` (`-D variant=-ident`), and the own checks on both engines |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF per corner and a self-contained SDC per mode and corner of the tile and of the engine with IDENT, with a manifest |
| `make cell-breakdown` | the cells that layout and the ECO added to each level, by kind |
| `make buffer-sources` | the hold buffers and the slew and load buffers of each routed level, by the driver that synthesis made and by what they reach |
| `make hold-movement` | FF hold slack of the endpoints behind hold buffers from the repair's estimates to the routed layout, by percentile |
| `make handoff-sdc-check` | the hand-off SDC against the source SDC on the routed tile, one corner a session |
| `make crosstalk` | the crosstalk reading of the tile, the engine with IDENT and the four tiles flat, func and shift, setup at SS and hold at FF, on sign-off's extraction; fails on any failing endpoint |
| `make crosstalk-cases` | the crosstalk reading's bad inputs (a missing SPEF, a grounded SPEF, a short clock), each of which must fail |
| `make clock-nets` | the clock nets of each routed level: rules, ground and coupled capacitance, clock pin slews and mean register arrival |
| `make image-clock-top` | a picture of the routed top's clock nets and clock cells |
| `make integration-tables TABLES_RUN=NAME` | Tables 4, 5, 6 and 11 of the integration guide from the build, naming the run |

CI runs `bash .ci/run`: the testbench with coverage and mutants at both
levels and on the patched copy with IDENT, the two-engine runs, the
operand-kill proofs, the tile through global placement, its equivalence, the
early sign-off of both levels and of the patched synthesis, the floorplan
check and the own checks' failing cases. It closes with a line
`N passed, N failed`.

## Open items and limits

- `signoff/pending` is empty.
- Crosstalk: the project reads it with the layout tool's crosstalk terms
  (coupling by neighbours' timing windows on the extracted coupling
  capacitance), setup at SS and hold at FF. It does not analyse glitches on
  quiet nets, coupling between a top wire and a tile's own wire across the
  tile's edge (tile and top are extracted apart), or the TT corner. The
  same setting also charges slow edges at output ports, which the reading
  cannot take apart from the coupling. Its plain reading differs from
  sign-off by up to 2.1 ps (`runs/crosstalk_baseline.rst`).
- The crosstalk reading is met in release 1.6 at every level, but thinly:
  the engine with IDENT keeps +4.5 ps of setup at SS and +3.9 ps of hold
  at FF, the four tiles flat +3.2 ps of hold and the tile +3.7 ps, all at
  the north station's `launch_data` registers behind `casc_in_data` or the
  tile's cascade lane registers (run S27). The engine's setup in the
  reading fell from +13.0 ps in release 1.5; those paths lose 27.6 ps to
  the crosstalk terms, and an RVT cell there costs 15 to 18 ps of setup for
  2 to 2.5 ps of hold, so their window is narrow on both sides (design
  review, G5). Releases 1.3 to 1.5 missed the reading at the tile alone
  (-13.1 ps on 11 endpoints in release 1.5).
- The top's hold repair mends misses, not margins (since release 1.4): the
  engine keeps +9.1 ps of hold at sign-off with IDENT (+6.8 ps in release
  1.5), +9.1 ps flat, and the nearest port group lies 16.4 ps inside its
  zero minimum delay (`u_tile_sw`'s `casc_out_`, hold at FF). The top adds
  9,650 cells (target 12,500), the tile 5,902 (target 5,969, 67 in hand).
- The tree holds its clock buffers and its port registers' spread within
  10% between the placements of releases 1.2 and 1.3 at the clock-tree
  stage, but the spread of all registers changes by 15% at SS (9.6% at FF):
  its late end is one gate's or one leaf's registers on each placement
  that no size brings within the window at both corners, since the gate
  and its buffer are slower at SS against FF than the tree at large (runs
  K1, K2; `runs/crosstalk_closure.rst`, section 11). The window of 5 ps
  around the mean holds at the clock-tree stage only: routed in run S27 the
  port registers lie from -7.5 to +13.4 ps at SS and -5.7 to +9.4 ps at FF
  (design review, G7).
- The tile's cascade lanes are clocked 5 ps after the tile's mean, which
  `casc_out` pays for (34 ps in hand with the crosstalk terms before the
  change). An offset of 8 ps took the tile's layout-added cells over their
  target (trial Z7).
- The trunk nets are not wider than the leaves. In releases 1.3 and 1.4
  the router wrote every wire of every trunk net at the default width and
  spacing (the layers' width tables list only the least width and five
  times it and more), so those trunks had neither the rule's width nor its
  spacing. Release 1.5 gives the trunks twice the spacing at the layer's
  width, which the router keeps; their resistance is not halved.
- The IDENT ECO's rerouted nets stand under the goal of 100: 88 in release
  1.6 (95 in 1.5, 88 in 1.4). Before its routing changed, the router moved 24 wires of
  the start beside its cells (run S21, 102 nets); with its own nets first,
  no timing in the routing call and its cells two sites clear, 9 on the same
  engine, and with the taps that keep the address nets to stubs, 14 on
  release 1.5's engine (runs V1 to V8, W1 to W6). The hold mend sizes
  chains by query and passed on the bases of releases 1.2 to 1.5, but it
  stopped on one trial engine (U5) before its guard was lowered to 3 ps.
- The top's setup rebuffers (4,577) stay: they serve slew, load and fanout,
  and placement without them traded them for as many repair buffers and
  lost setup (probe P10).
- The scan order inside each chain follows the clock tree's leaves since
  release 1.2 and changed again with release 1.3's tree; chain lengths and
  inversions are those of release 1.1, and patterns come from the netlist of
  the release used.
- `test_mode` is held by case analysis in both modes, as the static signal
  it is. The testbench run `test_mode` simulates its rule; the run
  `registers`, from release 1.0, lets `test_mode` fall without a reset,
  which the rule forbids, and only checks registers there.
- The registered `scan_en` changes the test protocol by one edge (Interface
  Specification, section 7). No run at a tester or with patterns from an
  ATPG tool was made.
- The reference model is that of release 1.0 and reads 0 at 0x0009. The
  testbench patch expects IDENT there (0x0106 in release 1.6; the patch
  changed only in that number). The sign-off's random
  mutants drew none inside the IDENT logic; 70 mutants made by hand for it
  were all caught by the `ident` run, outside the sign-off.
- The ECO places its register beside the address port buffers, south of
  the register block (82 um in release 1.1), and its gates beside the read
  data port buffers,
  since the read data and the address have no time for the way there and
  back. Since release 1.5 an address net whose port buffer stands more than
  20 um from the ECO's cones is read through a tap at that buffer. The metal-only change of the release number is described but not
  made.
- A mutant in the top's `scan_out` stage changes only `scan_out`, which the
  testbench cannot check, since the same runs read the stitched chains on the
  final netlist. The scan shift check shows the stages' function instead.
- The SRAM macros are abstract: one typical timing view, assumed power, and
  no layout, so DRC and LVS take them as their LEF pins. Every figure that
  rests on them is an estimate.
- The sign-off DRC runs on a sample of windows.
- `LANES` = 16 is not built; only 32 lanes are implemented.
- The two-engine runs stand outside the sign-off, whose bench takes one
  engine only, so they add nothing to its coverage, mutants or netlist runs.
- One mutant survives in the drain-queue counter of `u_tile_nw`. A bounded
  proof (48 cycles from reset) finds no beat that reaches an empty drain
  queue; the proof is bounded, not complete. Three zero-compare mutants of the
  tile's operand mux are proved to change nothing at the tile's ports.
- One branch of the register port's ordered acknowledge cannot be reached
  with an eight-entry weight FIFO that drains every cycle (Specification,
  section 6).
- The TT corner was not timed flat.
