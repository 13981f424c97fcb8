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

Release 1.4 is commit 78e1c2c, which records run S16 in `runs/signoff.csv`
and changes only documents, run records and the layout pictures after commit
ba5cb8a. Release 1.3 is commit 45579a8, release 1.2 commit 5a4e54b, release
1.1 commit 25c71fe and release 1.0 commit 233e86d. Releases are named by
their commit, and the repository carries no tags. IDENT (register 0x0009)
reads 0x0104 in release 1.4, 0x0103 in release 1.3, 0x0102 in release 1.2,
0x0101 in release 1.1 and 0 in release 1.0.

Release 1.4 is release 1.3 with the top's hold repair reworked. The layout
tool's repair pads every endpoint that meets hold only narrowly whenever its
margin is zero or more, while the crosstalk terms already charge the early
edges that coupling causes. The top's repair stage now keeps 3 ps of hold
(8 ps before) and its repair on global routes a margin just under zero
(5 ps), and the engine's routed ECO stage mends what routing leaves under
8 ps on its own extraction, in up to three rounds, with a buffer where the
path's setup allows and otherwise by taking an LVT cell on the path to its
RVT twin. Its design repair now also sees the nets that the case analysis
holds constant (`test_mode`, the scan enable), which sign-off holds to the
slew limit. The top's layout-added cells fall from 12,884 to 9,930 (target
12,500), its hold buffers from 5,891 to 2,907. The RTL, the testbench, the
constraints, the limits, the tile, the pins, outlines, grids, the top's
placement and its clock-tree stage are those of release 1.3
(`runs/crosstalk_closure.rst`, section 7).

Release 1.3 is release 1.2 read and repaired for crosstalk, with the clock
nets on routing rules of their own and a planned clock tree at the top
(`runs/crosstalk_closure.rst`). The RTL, the testbench (locked), the
constraints, the limits, the pins, pin order, outlines and power grids of
both levels are those of release 1.2, so its LEFs place as before. The
sign-off command has no crosstalk in its timing. The project reads it with
the layout tool's crosstalk terms on sign-off's parasitics (`make
crosstalk`), and every layout stage from the clock tree on repairs with the
same terms. The tile has a timing ECO stage after routing, and the engine's
ECO stage repairs setup on its extraction. Every clock net was given twice
the spacing of its layer, and twice the width up to the last buffer; the
router kept the leaves' rule but wrote every trunk wire at the default width
and spacing, which was found after release 1.4 (see below). The top's
tree grows from a trunk down the spine with a tap for each station and one
beside each tile's `clk` pin (`runs/sparse_engine_clock_tree.png`). The IDENT ECO sizes its hold chains by query,
judges the cell at each register port by its function, and routes without
the crosstalk terms so that it moves no wire it does not touch.

Release 1.2 read -60.6 ps of setup with crosstalk in the tile, -134.7 ps at
the engine with IDENT and -112.0 ps flat (run X2). In release 1.4 the engine
with IDENT (setup +11.2 ps, hold +5.3 ps) and the four tiles flat (setup
+7.1 ps, hold +1.6 ps) meet the reading, and the tile alone still misses it
by 9.9 ps on four endpoints at func SS, as in release 1.3, after the
attempts listed in the run record. Layout adds 5,629 cells to the tile
(target 5,969) and 9,930 to the top (12,884 in release 1.3; target 12,500).

A `make signoff` from a clean checkout of ba5cb8a (run S16, 49 min 6 s on
8 threads, partly beside other runs) rebuilt the tile, the engine and the
ECO to GDS and gave SIGNOFF PASS for `sparse_tile`, `sparse_engine` and
`sparse_engine-ident`. Every one of the project's own checks passed on both
engines but one: floorplan and scan targets, abutment of two engines,
utilization, channels, SLVT share, summed IR drop, scan shift through all 20
chains, the four-state reset check, flat timing of the four tile instances
in both modes at SS and FF judged against the tile's shares, and the
crosstalk reading of the engine with IDENT and flat. The crosstalk reading of
the tile alone failed at func SS (-9.9 ps on 4 endpoints), so `make signoff`
ended with exit status 2 (`runs/signoff_release_1_4.rst`). `signoff/pending`
is empty, so by the project's bar release 1.4 is signed off; the crosstalk
reading is the project's own stricter check, and its misses are listed
below. The release run R5, `make signoff` with `signoff run
--release` on a clean checkout of 78e1c2c (49 min 9 s), gave SIGNOFF PASS
for all three configurations with the record check equal to S16 in every
figure, the same routed DEFs and the same own checks, the tile's crosstalk
reading failing as in S16. Run S15, the same command on commit f1bed4f, failed the
electrical check of both engine configurations on `test_mode`'s slew, which
the case analysis had hidden from the ECO's repair.

Release 1.3 (run S13, release run R4, and S14 on another machine) passed
the sign-off command at all three configurations with the same tile; its
top added 12,884 cells.

After release 1.4 the top's clock tree was reworked so that it holds its
size and skew across placements: the trunk runs in two levels, the stations,
the tiles' clock pins, the clock gates and every register leaf are brought
onto the top's mean at SS and FF together, and the clock routing rule gives
twice the spacing at the layer's width, since the router had kept none of
the trunk's double-width rule (the kit's width tables list no double width).
On the placements of releases 1.2 and 1.3 the new tree holds 704 and 691
clock buffers (1.8%) and the port registers' spread at the clock-tree stage
changes by 2.9% at SS and 9.6% at FF, against 14% and 26% with release 1.4's
tree; the spread of all registers changes by 15% at SS and 9.6% at FF. Its
clean sign-off, run S21 of commit 02e8599 (53 min 3 s), gave SIGNOFF PASS for
`sparse_tile` and `sparse_engine` and SIGNOFF FAIL for
`sparse_engine-ident` on one goal of the IDENT ECO, 102 rerouted nets against
at most 100, so this work is not released and release 1.4 stays the release.
Commit a359a9e, which takes out a clock buffer that S21's tree left without
a load, has had no full run. The figures are in
`runs/crosstalk_closure.rst`, section 8, and the review of the tree in the
design review (G5 to G10).

## Targets and results

Each figure below comes from run S16 of commit ba5cb8a, the engine being
that of release 1.4 with IDENT, unless another source is named; release
1.3's figures (run S13) stand in brackets where they changed, and for the
crosstalk reading release 1.2's too (run X2). The tile of release 1.4 is
release 1.3's. Runs are listed in `runs/runs.rst`. Figures that rest on the
abstract SRAM model (typical view only, 3.5 mW and 2 mW per macro assumed)
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.06 GHz (943 ps) at SS 0.63 V 100 C, 35 ps setup uncertainty | setup slack +17.0 ps (tile), +36.5 ps (engine; +35.6) | S16 |
| Hold | closed at FF, 8 ps hold uncertainty | +12.8 ps (tile), +8.3 ps (engine; +12.9) | S16 |
| Scan shift at 100 MHz | setup and hold with `scan_en` timed | +5,636.5 / +12.8 ps (tile), +6,535.3 / +8.3 ps (engine; +6,511.4 / +12.9) | S16 |
| Flat timing, four instances | setup and hold met at SS and FF | setup +42.5 ps, hold +6.8 ps, both modes (+39.2, +12.6) | S16 |
| One tile constraint set in all four contexts | every port group within its share and minimum delay | every group, 8.9 ps in hand at least (23.2), func and shift | S16 |
| Crosstalk reading, tile | setup at SS and hold at FF met, both modes | setup -9.9 ps on 4 endpoints at func SS, hold +9.0 ps (1.3: the same; 1.2: -60.6, -11.2) | S16 (S13, X2) |
| Crosstalk reading, engine with IDENT | setup at SS and hold at FF met, both modes | setup +11.2 ps, hold +5.3 ps (1.3: +3.7, +8.1; 1.2: -134.7, -16.5) | S16 (S13, X2) |
| Crosstalk reading, flat | setup at SS and hold at FF met, both modes, every instance | setup +7.1 ps, hold +1.6 ps (1.3: +1.9, +3.3; 1.2: -112.0, -14.7) | S16 (S13, X2) |
| Top clock tree | planned structure; buffers and skew within 10% across two placements | release 1.4's tree: 703 and 674 buffers on the placements of releases 1.2 and 1.3 (4.1%), port registers spread 17.4 and 19.8 ps at SS (14%), 16.3 and 20.5 ps at FF (26%). The flow after release 1.4 (not released): 704 and 691 buffers (1.8%), port registers 10.5 and 10.8 ps at SS (2.9%), 8.3 and 9.1 ps at FF (9.6%), all registers 17.9 and 15.2 ps at SS (15%), 13.5 and 14.8 ps at FF (9.6%); clock-tree stage | C1 to C4 (crosstalk_closure.rst, Table 7) |
| Clock nets | routing rules at both levels | coupled share of clock capacitance 24.8% in the tile and 30.7% at the top on sign-off's extraction (30.8% at the top); clock pin slew at most 59.7 and 50.4 ps (51.2 at the top); mean register arrival 176.8 and 311.1 ps at SS (315.0 at the top) | S16 (`make clock-nets`) |
| Port budgets | operand 500, result 380, weight load and register 470, cascade 613 ps | in the SDC, sign-off `sdc` check passes | S16 |
| Row throughput | 128 nonzero MACs per cycle | 128 | bench `workload` |
| Column throughput | 128 nonzero MACs per cycle | 128; 128 downstream of a second engine | bench `workload`, `chain_pair` |
| Cascade latency | at most 8 cycles | 7 | bench `chain`, `chain_pair` |
| Tile outline | at most 16,400 um2 | 16,224 um2 (149.5 x 108.5 um) | S16 |
| Engine outline | at most 83,200 um2 | 82,334 um2 (360.5 x 228.4 um) | S16 |
| Tile utilization | 54% | 54.5% placed with scan (57.5% routed) | S16 |
| Channels between tiles | at most 12 um | 10.1 um west and east | S16 |
| SLVT share | at most 25% at each level | 0% in both levels | S16 |
| Static IR drop per rail | at most 3%, both levels summed | VDD 1.061%, VSS 1.356% (estimates) | S16 |
| Size | 26,000 cells a tile, 15,000 at the top | 25,507 a tile, 23,637 at the top (synthesis) | S16 |
| Cells added by layout | at most 5,969 (tile) and 12,500 (top) | 5,629 (tile), 9,930 (top; 12,884) | S16 |
| Standard-cell area, goals | at most 4,900 um2 (tile), 6,300 um2 (engine) | 4,747.39 um2, 5,935.14 um2 with IDENT (6,153.36) | S16 |
| Scan | full scan, shift at 100 MHz | 20 chains of 1,520 to 2,497 flops at the engine's ports, all shifted | S16 |
| ECO of IDENT | frozen ports, pins, outline, clock tree, placement; goals of the plan | all held; 45 cells added, 0 moved, 1 resized, 88 nets rerouted (45, 0, 1, 90) | S16 |
| Standard-cell power (workload, TT) | reported beside earlier releases | 16.03 mW a tile, 73.52 mW the engine (73.76; 72.20 in 1.2; 74.61 in 1.1); estimates | S16 (S13, S10, S4) |
| Power (workload, TT) | reported | 38.03 mW a tile, 161.52 mW the engine, macros counted once as assumed (161.76; estimates; Specification, Table 18) | S16 |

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
- The crosstalk reading fails in releases 1.3 and 1.4 at the tile alone:
  setup -9.9 ps on 4 endpoints at func SS (the cascade adders behind
  `casc_in_` and the `scan_out` and status ports), after the attempts of
  `runs/crosstalk_closure.rst`, Table 3. So `make own-checks`, and with it
  `make signoff`, ends with a failure on that check. The engine with IDENT
  and the four tiles flat meet it, flat with only +1.6 ps of hold at FF
  (`u_registers.select[0]` and `[2]`, whose address decode loses 22 ps to
  the crosstalk terms).
- The top's hold repair of release 1.4 mends misses, not margins, so the
  engine keeps less hold in hand than in release 1.3: +8.3 ps at sign-off
  (+12.9 ps) and +6.8 ps flat (+12.6 ps), and the nearest port group lies
  8.9 ps inside its zero minimum delay (`u_tile_ne`'s `status_`, hold at
  FF; 23.2 ps), under the 10 ps that the top's repair comment aims at and
  marked thin by the flat check, which passes. The top adds 9,930 cells
  (12,884 in release 1.3, target 12,500). The ECO's hold rounds took 11
  LVT cells (10 gates of that decode and a BUFx3) to RVT where no input
  kept 60 ps of setup.
- Release 1.4's top tree changes its port registers' spread by 14% at SS
  and 26% at FF between the placements of releases 1.2 and 1.3 (C1, C2;
  the 3% and 22% given before came from a trial build of release 1.3's
  placement). The flow after release 1.4 holds it within 10% but is not
  released: its run S21 missed the IDENT ECO's goal of 100 rerouted nets by
  two, because the router moved 24 wires of the start beside the new cells
  (about 10 in release 1.4), and neither leaving out the ECO's hold round
  nor the dont_touch flag on every other net changed that. In that flow the
  tile's crosstalk reading misses by 13.1 ps on 11 endpoints, the engine
  with IDENT meets it with 0.7 ps of setup, hold at the north station's
  `casc_in_` capture registers reads +2.3 ps with crosstalk after the
  routed ECO, and the spread of all registers changes by 15% at SS.
- The trunk rule's double width was never routed: in releases 1.3 and 1.4
  the router wrote every wire of every trunk net at the default width and
  spacing (the layers' width tables list only the least width and five
  times it and more), so those trunks have neither the rule's width nor its
  spacing. The flow after release 1.4 gives the trunks twice the spacing at
  the layer's width, which the router keeps.
- The IDENT ECO's hold mend sizes chains by query and passed on the bases
  of releases 1.2, 1.3 and 1.4, but it stopped on one trial engine (U5)
  before its guard was lowered to 3 ps, and its rerouted nets (88 in release
  1.4) are close to the goal of 100; the router under the crosstalk terms had
  moved 21 wires of the start (run S12).
- The top's setup rebuffers (4,756) stay: they serve slew, load and fanout,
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
  testbench patch expects IDENT there (0x0104 in release 1.4; the patch
  changed only in that number). The sign-off's random
  mutants drew none inside the IDENT logic; 70 mutants made by hand for it
  were all caught by the `ident` run, outside the sign-off.
- The ECO places its register beside the address port buffers, south of
  the register block (82 um in release 1.1), and its gates beside the read
  data port buffers,
  since the read data and the address have no time for the way there and
  back. The metal-only change of the release number is described but not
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
