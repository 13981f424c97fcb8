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

Release 1.3 is commit 45579a8, which records run S13 in `runs/signoff.csv`
and changes only documents, run records and the layout pictures after commit
b5e740b. Release 1.2 is commit 5a4e54b, release 1.1 commit 25c71fe and
release 1.0 commit 233e86d. Releases are named by their commit, and the
repository carries no tags. IDENT (register 0x0009) reads 0x0103 in release
1.3, 0x0102 in release 1.2, 0x0101 in release 1.1 and 0 in release 1.0.

Release 1.3 is release 1.2 read and repaired for crosstalk, with the clock
nets on routing rules of their own and a planned clock tree at the top
(`runs/crosstalk_closure.rst`). The RTL, the testbench (locked), the
constraints, the limits, the pins, pin order, outlines and power grids of
both levels are those of release 1.2, so its LEFs place as before. The
sign-off command has no crosstalk in its timing. The project reads it with
the layout tool's crosstalk terms on sign-off's parasitics (`make
crosstalk`), and every layout stage from the clock tree on repairs with the
same terms. The tile has a timing ECO stage after routing, and the engine's
ECO stage repairs setup on its extraction. Every clock net carries twice the
spacing of its layer, and twice the width up to the last buffer. The top's
tree grows from a trunk down the spine with a tap for each station and one
beside each tile's `clk` pin (`runs/sparse_engine_clock_tree.png`). The IDENT ECO sizes its hold chains by query,
judges the cell at each register port by its function, and routes without
the crosstalk terms so that it moves no wire it does not touch.

Release 1.2 read -60.6 ps of setup with crosstalk in the tile, -134.7 ps at
the engine with IDENT and -112.0 ps flat (run X2). In release 1.3 the engine
with IDENT (setup +3.7 ps, hold +8.1 ps) and the four tiles flat (setup
+1.9 ps, hold +3.3 ps) meet the reading, and the tile alone still misses it
by 9.9 ps on four endpoints at func SS, after the attempts listed in the run
record. Layout adds 5,629 cells to the tile (4,055 in release 1.2; target
5,969) and 12,884 to the top (8,729), 384 over the top's target of 12,500,
mostly hold buffers for crosstalk's early edges and the larger clock tree.

A `make signoff` from a clean checkout of b5e740b (run S13, 43 min 9 s on
8 threads) rebuilt the tile, the engine and the ECO to GDS and gave SIGNOFF
PASS for `sparse_tile`, `sparse_engine` and `sparse_engine-ident`.
Every one of the project's own checks passed on both engines but one:
floorplan and scan targets, abutment of two engines, utilization, channels,
SLVT share, summed IR drop, scan shift through all 20 chains, the
four-state reset check, flat timing of the four tile instances in both
modes at SS and FF judged against the tile's shares, and the crosstalk
reading of the engine with IDENT and flat. The crosstalk reading of the tile
alone failed at func SS (-9.9 ps on 4 endpoints), so `make signoff` ended
with exit status 2 (`runs/signoff_release_1_3.rst`).
`signoff/pending` is empty, so by the project's bar release 1.3 is
signed off; the crosstalk reading is the project's own stricter check, and
its misses are listed below. The release run R4, `make signoff` with `signoff
run --release` on a clean checkout of 45579a8 (42 min 40 s), gave SIGNOFF
PASS for all three configurations with the record check within 2% of S13,
the same routed DEFs and the same own checks, the tile's crosstalk reading
failing as in S13. Run S14, `make signoff` of commit 69c1fcb (release 1.3's
design) on another machine of the same kind with sign-off command 1.6d
(30 min 34 s), repeated S13's verdicts and figures.

## Targets and results

Each figure below comes from run S13 of commit b5e740b, the engine being
that of release 1.3 with IDENT, unless another source is named; release
1.2's figures (run S10, crosstalk run X2) stand in brackets where they
changed. Runs are listed in `runs/runs.rst`. Figures that rest on the
abstract SRAM model (typical view only, 3.5 mW and 2 mW per macro assumed)
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.06 GHz (943 ps) at SS 0.63 V 100 C, 35 ps setup uncertainty | setup slack +17.0 ps (tile; +6.8), +35.6 ps (engine; +13.5) | S13 |
| Hold | closed at FF, 8 ps hold uncertainty | +12.8 ps (tile; +0.5), +12.9 ps (engine; +3.0) | S13 |
| Scan shift at 100 MHz | setup and hold with `scan_en` timed | +5,636.5 / +12.8 ps (tile), +6,511.4 / +12.9 ps (engine) | S13 |
| Flat timing, four instances | setup and hold met at SS and FF | setup +39.2 ps, hold +12.6 ps, both modes (+15.3, +7.0) | S13 |
| One tile constraint set in all four contexts | every port group within its share and minimum delay | every group, 23.2 ps in hand at least (25.6), func and shift | S13 |
| Crosstalk reading, tile | setup at SS and hold at FF met, both modes | setup -9.9 ps on 4 endpoints at func SS, hold +9.0 ps (-60.6, -11.2) | S13 (X2) |
| Crosstalk reading, engine with IDENT | setup at SS and hold at FF met, both modes | setup +3.7 ps, hold +8.1 ps (-134.7, -16.5) | S13 (X2) |
| Crosstalk reading, flat | setup at SS and hold at FF met, both modes, every instance | setup +1.9 ps, hold +3.3 ps (-112.0, -14.7) | S13 (X2) |
| Top clock tree | planned structure; buffers and skew within 10% across two placements | 703 and 709 buffers on the placements of releases 1.2 and 1.3 (0.9%); port registers spread 17.4 and 16.9 ps at SS (3%), 16.3 and 19.9 ps at FF (22%); clock-tree stage | ctsA, ctsB (crosstalk_closure.rst, Table 2) |
| Clock nets | routing rules at both levels | coupled share of clock capacitance 24.8% in the tile and 30.8% at the top on sign-off's extraction (26.4%, 33.5%); clock pin slew at most 59.7 and 51.2 ps (64.2, 51.5); mean register arrival 176.8 and 315.0 ps at SS (183.0, 302.1) | S13 (`make clock-nets`) |
| Port budgets | operand 500, result 380, weight load and register 470, cascade 613 ps | in the SDC, sign-off `sdc` check passes | S13 |
| Row throughput | 128 nonzero MACs per cycle | 128 | bench `workload` |
| Column throughput | 128 nonzero MACs per cycle | 128; 128 downstream of a second engine | bench `workload`, `chain_pair` |
| Cascade latency | at most 8 cycles | 7 | bench `chain`, `chain_pair` |
| Tile outline | at most 16,400 um2 | 16,224 um2 (149.5 x 108.5 um) | S13 |
| Engine outline | at most 83,200 um2 | 82,334 um2 (360.5 x 228.4 um) | S13 |
| Tile utilization | 54% | 54.5% placed with scan (57.5% routed; 56.8%) | S13 |
| Channels between tiles | at most 12 um | 10.1 um west and east | S13 |
| SLVT share | at most 25% at each level | 0% in both levels | S13 |
| Static IR drop per rail | at most 3%, both levels summed | VDD 1.061%, VSS 1.356% (1.068%, 1.343%; estimates) | S13 |
| Size | 26,000 cells a tile, 15,000 at the top | 25,507 a tile, 23,637 at the top (synthesis) | S13 |
| Cells added by layout | at most 5,969 (tile) and 12,500 (top) | 5,629 (tile; 4,055), 12,884 (top; 8,729): the top misses by 384 | S13 (S10) |
| Standard-cell area, goals | at most 4,900 um2 (tile), 6,300 um2 (engine) | 4,747.39 um2 (4,638.03), 6,153.36 um2 with IDENT (5,716.21) | S13 (S10) |
| Scan | full scan, shift at 100 MHz | 20 chains of 1,520 to 2,497 flops at the engine's ports, all shifted | S13 |
| ECO of IDENT | frozen ports, pins, outline, clock tree, placement; goals of the plan | all held; 45 cells added, 0 moved, 1 resized, 90 nets rerouted (42, 0, 0, 80) | S13 |
| Standard-cell power (workload, TT) | reported beside releases 1.1 and 1.2 | 16.03 mW a tile (15.94; 16.27 in 1.1), 73.76 mW the engine (72.20; 74.61); estimates | S13 (S10, S4) |
| Power (workload, TT) | reported | 38.03 mW a tile, 161.76 mW the engine, macros counted once as assumed (37.94, 160.20; estimates; Specification, Table 18) | S13 (S10) |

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
- The crosstalk reading fails in release 1.3 at the tile alone: setup
  -9.9 ps on 4 endpoints at func SS (the cascade adders behind `casc_in_`
  and the `scan_out` and status ports), after the attempts of
  `runs/crosstalk_closure.rst`, Table 3. So `make own-checks`, and
  with it `make signoff`, ends with a failure on that check. The engine
  with IDENT and the four tiles flat meet it.
- The top adds 12,884 cells against a target of 12,500: hold buffers for
  crosstalk's early edges (5,891 against 2,753) and the planned clock tree
  (641 against 375 buffers) take most of it. Hold buffer counts moved by
  several hundred between trials whose placements differed. Most of the
  hold buffers pad endpoints that already meet hold: trials after the
  release with the hold margins at and just under zero (U8a to U9b,
  `runs/crosstalk_closure.rst`, section 6, Table 5) brought the top to
  9,918 added cells with setup +11.5 ps and hold 0.0 ps in the ECO
  stage's own timing with crosstalk (U9a); none is released, and U9a's hold
  has not been taken through the IDENT ECO, sign-off's extraction or the
  sign-off command.
- The top's planned tree holds its buffer count within 1% across the
  placements of releases 1.2 and 1.3, and the spread of its port registers
  within 3% at SS, but not at FF (22%).
- The IDENT ECO's hold mend sizes chains by query and passed on the bases
  of releases 1.2 and 1.3, but it stopped on one trial engine (U5) before its
  guard was lowered to 3 ps, and its rerouted nets (90 in the release trial)
  are close to the goal of 100; the router under the crosstalk terms had
  moved 21 wires of the start (run S12).
- The top's setup rebuffers (4,721) stay: they serve slew, load and fanout,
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
  testbench patch expects IDENT there (0x0103 in release 1.3; the patch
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
