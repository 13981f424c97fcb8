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

Release 1.7 is commit 48feef4, which records run S29 in `runs/signoff.csv`
and changes only documents, run records and the layout pictures after
commit 4eb231f. Release 1.6 is commit 280812c, release 1.5 commit e91b6f0,
release 1.4 commit 78e1c2c, release 1.3 commit 45579a8, release 1.2 commit
5a4e54b, release 1.1 commit 25c71fe and release 1.0 commit 233e86d.
Releases are named by their commit, and the repository carries no tags.
IDENT (register 0x0009) reads 0x0107 in release 1.7, 0x0106 in release
1.6, 0x0105 in release 1.5, 0x0104 in release 1.4, 0x0103 in release 1.3,
0x0102 in release 1.2, 0x0101 in release 1.1 and 0 in release 1.0.

Release 1.7 is release 1.6 with the top's clock tree holding its buffers
and its skew within 10% between the placements of releases 1.2 and 1.3
(`runs/crosstalk_closure.rst`, section 12; commit 8bf080e):

- Each clock gate whose registers' mean lies more than 5 ps from the top's
  mean is first sized together with the buffers it drives; a gate still
  late is fed from the input of the buffer that drives it, bare or behind a
  sized delay buffer, whichever leaves it nearer. On release 1.2's
  placement converter lane 0's finish gate, fed through a leaf buffer that
  drove nothing else, had stood 10.8 ps late at SS.
- A late leaf fed one level up gets its delay buffer beside its parent or
  beside itself, whichever leaves it nearer, and the move is refused only
  where another register below that net ends later than the window or than
  it stood; registers that it leaves early are trimmed in the next pass.
- The clock-tree stage writes `clock_spread.rpt`: the clock buffers and the
  spread of all registers of the top at SS and FF, with the latest and
  earliest registers and the clock cells that drive them.

The RTL, the testbench (locked), the constraints, the limits, the tile's
layout, the pins, pin order, outlines, power grids and clock routing rules
of both levels are those of release 1.6, so its LEFs place as before. The
tile of release 1.7 is release 1.6's, figure for figure.

A `make signoff` from a clean checkout of 4eb231f (run S29, 125 min 59 s on
7 threads) rebuilt the tile, the engine and the ECO to GDS, gave SIGNOFF
PASS for `sparse_tile`, `sparse_engine` and `sparse_engine-ident`, and
every one of the project's own checks passed on both engines: floorplan and
scan targets, abutment of two engines, utilization, channels, SLVT share,
summed IR drop, scan shift through all 20 chains, the four-state reset
check, flat timing of the four tile instances in both modes at SS and FF
judged against the tile's shares, and the crosstalk reading of the tile,
the engine with IDENT and the four tiles flat in both modes, setup at SS
and hold at FF. It ended with exit status 0 (`runs/signoff_release_1_7.rst`).
`signoff/pending` is empty. The release run with `signoff run --release`
on a clean checkout of the release commit has not been made (Open items).

Layout adds 5,902 cells to the tile (target 5,969) and 9,072 to the top
(target 12,500; 9,650 in release 1.6). On the placements of releases 1.2
and 1.3 the top's tree at the clock-tree stage holds 696 and 681 clock
buffers (2.2%), and the spread of all registers of the top is 14.6 and
15.9 ps at SS (8.9%) and 14.0 and 13.1 ps at FF (6.4%); the port
registers' spread is 10.4 and 9.7 ps at SS (6.7%) and 8.5 and 9.6 ps at FF
(13%, 1.1 ps) (runs K13, K14). Release 1.6's tree gave 704 and 691
buffers, 17.9 and 15.2 ps at SS (15%) and 13.5 and 14.8 ps at FF (runs K1,
K2, K5, K6).

Run S28, `make signoff` of release 1.6's code (commit ee613d6) on the
machine of S29, wrote a record equal to run S27's byte for byte.

Run S25 (commit f7edd0b, the scan order change alone) passed the sign-off
command at all three configurations with the tile's crosstalk reading at
-1.2 ps on three cascade adders and the four tiles flat at -0.8 ps of hold;
it was not released. Release 1.5 (run S24, release run R6) passed the
sign-off command at all three configurations with the tile's crosstalk
reading at -13.1 ps.

## Targets and results

Each figure below comes from run S29 of commit 4eb231f, the engine being
that of release 1.7 with IDENT, unless another source is named; release
1.6's figures (run S27) stand in brackets where they changed, and for the
crosstalk reading releases 1.5's (run S24), 1.4's (run S16) and 1.2's (run
X2) too. The tile of release 1.7 is release 1.6's. Runs are
listed in `runs/runs.rst`. Figures that rest on the abstract SRAM model
(typical view only, 3.5 mW and 2 mW per macro assumed) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.06 GHz (943 ps) at SS 0.63 V 100 C, 35 ps setup uncertainty | setup slack +29.0 ps (tile), +38.1 ps (engine; +32.4) | S29 |
| Hold | closed at FF, 8 ps hold uncertainty | +4.9 ps (tile), +6.9 ps (engine; +9.1) | S29 |
| Scan shift at 100 MHz | setup and hold with `scan_en` timed | +5,747.3 / +4.9 ps (tile), +6,538.9 / +6.9 ps (engine; +6,533.1 / +9.1) | S29 |
| Flat timing, four instances | setup and hold met at SS and FF | setup +39.5 ps, hold +5.8 ps, both modes (+29.8, +9.1) | S29 |
| One tile constraint set in all four contexts | every port group within its share and minimum delay | every group, 16.8 ps in hand at least (16.4), func and shift | S29 |
| Crosstalk reading, tile | setup at SS and hold at FF met, both modes | setup +9.9 ps, hold +3.7 ps (1.6 the same; 1.5: -13.1 on 11 endpoints, +3.8; 1.4: -9.9 on 4, +9.0; 1.2: -60.6, -11.2) | S29 (S27, S24, S16, X2) |
| Crosstalk reading, engine with IDENT | setup at SS and hold at FF met, both modes | setup +14.7 ps, hold +3.3 ps (1.6: +4.5, +3.9; 1.5: +13.0, +4.2; 1.4: +11.2, +5.3; 1.2: -134.7, -16.5) | S29 (S27, S24, S16, X2) |
| Crosstalk reading, flat | setup at SS and hold at FF met, both modes, every instance | setup +14.3 ps, hold +2.0 ps (1.6: +10.4, +3.2; 1.5: +8.2, +0.8; 1.4: +7.1, +1.6; 1.2: -112.0, -14.7) | S29 (S27, S24, S16, X2) |
| Top clock tree | planned structure; buffers and skew within 10% across two placements | release 1.7's tree at the clock-tree stage on the placements of releases 1.2 and 1.3: 696 and 681 buffers (2.2%), spread of all registers 14.6 and 15.9 ps at SS (8.9%), 14.0 and 13.1 ps at FF (6.4%); port registers 10.4 and 9.7 ps at SS (6.7%), 8.5 and 9.6 ps at FF (13%, 1.1 ps). Release 1.6's tree: 704 and 691 buffers (1.8%), all registers 17.9 and 15.2 ps at SS (15%), 13.5 and 14.8 ps at FF (9.6%); release 1.4's: 703 and 674 buffers, port registers 17.4 and 19.8 ps at SS (14%), 16.3 and 20.5 ps at FF (26%). On its own placement: 656 buffers, all registers 11.2 ps at SS and 9.3 ps at FF (652, 12.5, 10.5). Routed in S29, port registers -6.8 to +12.2 ps at SS and -4.1 to +8.2 ps at FF of the mean (-7.5 to +13.4, -5.7 to +9.4) | K13, K14, K15 (crosstalk_closure.rst, Table 16), K1, K2, K5, K6, C1, C2, S28, S29 |
| Clock nets | routing rules at both levels | coupled share of clock capacitance 23.2% in the tile and 27.7% at the top on sign-off's extraction (27.9% at the top in 1.6); clock pin slew at most 63.7 and 46.8 ps (57.5 at the top); mean register arrival 178.3 and 330.7 ps at SS (332.5 at the top) | S29 (`make clock-nets`) |
| Port budgets | operand 500, result 380, weight load and register 470, cascade 613 ps | in the SDC, sign-off `sdc` check passes | S29 |
| Row throughput | 128 nonzero MACs per cycle at row passes of 6 steps or more (Specification, Table 9) | 128 | bench `workload`, `back_to_back` |
| Column throughput | 128 nonzero MACs per cycle at column passes of 4 steps or more (Specification, Table 9) | 128; 128 downstream of a second engine | bench `workload`, `back_to_back`, `chain_pair` |
| Cascade latency | at most 8 cycles | 7 | bench `chain`, `chain_pair` |
| Tile outline | at most 16,400 um2 | 16,224 um2 (149.5 x 108.5 um) | S29 |
| Engine outline | at most 83,200 um2 | 82,334 um2 (360.5 x 228.4 um) | S29 |
| Tile utilization | 54% | 54.5% placed with scan | S29 |
| Channels between tiles | at most 12 um | 10.1 um west and east | S29 |
| SLVT share | at most 25% at each level | 0% in both levels | S29 |
| Static IR drop per rail | at most 3%, both levels summed | VDD 1.061%, VSS 1.330% (estimates) | S29 |
| Size | 26,000 cells a tile, 15,000 at the top | 25,507 a tile, 23,632 at the top (synthesis) | S29 |
| Cells added by layout | at most 5,969 (tile) and 12,500 (top) | 5,902 (tile), 9,072 (top; 9,650) | S29 |
| Standard-cell area, goals | at most 4,900 um2 (tile), 6,300 um2 (engine) | 4,783.46 um2, 5,841.78 um2 with IDENT (5,896.66) | S29 |
| Scan | full scan, shift at 100 MHz | 20 chains of 1,520 to 2,497 flops at the engine's ports, all shifted | S29 |
| ECO of IDENT | frozen ports, pins, outline, clock tree, placement; goals of the plan | all held; 47 cells added, 0 moved, 90 nets rerouted (47, 0, 88) | S29 |
| Standard-cell power (workload, TT) | reported beside earlier releases | 16.07 mW a tile, 73.51 mW the engine (73.80; 73.81 in 1.5; 73.52 in 1.4; 73.76 in 1.3; 72.20 in 1.2; 74.61 in 1.1); estimates | S29 (S27, S24, S16, S13, S10, S4) |
| Power (workload, TT) | reported | 38.07 mW a tile, 161.51 mW the engine, macros counted once as assumed (161.80; estimates; Specification, Table 18) | S29 |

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
- Release 1.7's release run (`make signoff` with `--release` on a clean
  clone of the release commit) has not been made: on the machine of run
  S29 a whole `make signoff` takes about two hours.
- Crosstalk: the project reads it with the layout tool's crosstalk terms
  (coupling by neighbours' timing windows on the extracted coupling
  capacitance), setup at SS and hold at FF. It does not analyse glitches on
  quiet nets, coupling between a top wire and a tile's own wire across the
  tile's edge (tile and top are extracted apart), or the TT corner. The
  same setting also charges slow edges at output ports, which the reading
  cannot take apart from the coupling. Its plain reading differs from
  sign-off by up to 2.1 ps (`runs/crosstalk_baseline.rst`).
- The crosstalk reading is met in release 1.7 at every level, but thinly
  for hold: the engine with IDENT keeps +3.3 ps of hold at FF, the four
  tiles flat +2.0 ps and the tile +3.7 ps, and the engine +14.7 ps of setup
  at SS (run S29; +3.9, +3.2, +3.7 and +4.5 ps in release 1.6). The
  engine's nearest endpoints are the north station's `launch_data`
  registers behind `casc_in_data`, and an RVT cell there costs 15 to 18 ps
  of setup for 2 to 2.5 ps of hold, so their window is narrow (design
  review, G5). Releases 1.3 to 1.5 missed the reading at the tile alone
  (-13.1 ps on 11 endpoints in release 1.5).
- The top's hold repair mends misses, not margins (since release 1.4): the
  engine keeps +6.9 ps of hold at sign-off with IDENT (+9.1 ps in release
  1.6), +5.8 ps flat, and the nearest port group lies 16.8 ps inside its
  zero minimum delay (`u_tile_sw`'s `casc_out_`, hold at FF). The top adds
  9,072 cells (target 12,500), the tile 5,902 (target 5,969, 67 in hand).
- The tree holds its clock buffers and the spread of all its registers
  within 10% between the placements of releases 1.2 and 1.3 at the
  clock-tree stage (2.2%; 8.9% at SS, 6.4% at FF; runs K13, K14), but the
  port registers' spread, which the leaf trim drives into the 5 ps window,
  differs by 13% at FF (8.5 and 9.6 ps, 1.1 ps apart; 6.7% at SS). On
  those placements the late end is still a leaf at the far end of its
  gate's tree (+9.3 ps at SS and +8.5 ps at FF on release 1.2's), whose
  move one level up would make another register later, and 11 and 26
  judged leaves end outside the window; on release 1.7's own placement
  none does (`runs/crosstalk_closure.rst`, section 12). The window holds at
  the clock-tree stage only: routed in run S29 the port registers lie from
  -6.8 to +12.2 ps at SS and -4.1 to +8.2 ps at FF (design review, G7).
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
- The IDENT ECO's rerouted nets stand under the goal of 100: 90 in release
  1.7 (88 in 1.6, 95 in 1.5, 88 in 1.4). Before its routing changed, the router moved 24 wires of
  the start beside its cells (run S21, 102 nets); with its own nets first,
  no timing in the routing call and its cells two sites clear, 9 on the same
  engine, and with the taps that keep the address nets to stubs, 14 on
  release 1.5's engine (runs V1 to V8, W1 to W6). The hold mend sizes
  chains by query and passed on the bases of releases 1.2 to 1.7, but it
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
  testbench patch expects IDENT there (0x0107 in release 1.7; the patch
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
