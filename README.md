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

Release 1.5 is commit e91b6f0, which records run S24 in `runs/signoff.csv`
and changes only documents, run records and the layout pictures after commit
1127ba1. Release 1.4 is commit 78e1c2c, release 1.3 commit 45579a8,
release 1.2 commit 5a4e54b, release 1.1 commit 25c71fe and release 1.0
commit 233e86d. Releases are named by their commit, and the repository
carries no tags. IDENT (register 0x0009) reads 0x0105 in release 1.5,
0x0104 in release 1.4, 0x0103 in release 1.3, 0x0102 in release 1.2, 0x0101
in release 1.1 and 0 in release 1.0.

Release 1.5 is release 1.4 with the top's clock tree reworked so that it
holds its size and skew across placements, the clock rule that the router
keeps, and the IDENT ECO's placement and routing reworked
(`runs/crosstalk_closure.rst`, sections 8 and 9). The top's trunk runs in
two levels, from a root buffer beside `clk` to a middle buffer and on to
one buffer for the northern taps and one for the southern, and the
stations, the tiles' clock pins, the clock gates and every register leaf
are brought onto the top's mean at SS and FF together. Release 1.4's trunk
was one net to every tap, whose wire the northern stations made up with
buffers that stood 9.8 ps apart at FF. Every clock net of both levels now
has twice the layer's spacing at the layer's width; in releases 1.3 and 1.4
the router had written every trunk wire at the default width and spacing,
since the kit's width tables list no double width. The tile's port nets are
kept from repair from global routing on. The IDENT ECO places its cells two
sites clear of their neighbours, reads an address net whose port buffer
stands far from its cones through a tap at that buffer, and routes its own
nets first without the router's timing. The RTL, the testbench (locked),
the constraints, the limits, the pins, pin order, outlines and power grids
of both levels are those of release 1.4, so its LEFs place as before.

On the placements of releases 1.2 and 1.3 the new tree holds 704 and 691
clock buffers (1.8%), and the port registers' spread at the clock-tree stage
changes by 2.9% at SS and 9.6% at FF, against 14% and 26% with release
1.4's tree; the spread of all registers changes by 15% at SS and 9.6% at FF
(runs C1 to C4). Layout adds 5,799 cells to the tile (target 5,969) and
9,720 to the top (target 12,500).

A `make signoff` from a clean checkout of 1127ba1 (run S24, 53 min 42 s on
8 threads) rebuilt the tile, the engine and the ECO to GDS and gave SIGNOFF
PASS for `sparse_tile`, `sparse_engine` and `sparse_engine-ident`. Every one
of the project's own checks passed on both engines but one: floorplan and
scan targets, abutment of two engines, utilization, channels, SLVT share,
summed IR drop, scan shift through all 20 chains, the four-state reset
check, flat timing of the four tile instances in both modes at SS and FF
judged against the tile's shares, and the crosstalk reading of the engine
with IDENT and flat. The crosstalk reading of the tile alone failed at func
SS (-13.1 ps on 11 endpoints; -9.9 ps on 4 in release 1.4), so `make
signoff` ended with exit status 2 (`runs/signoff_release_1_5.rst`).
`signoff/pending` is empty, so by the project's bar release 1.5 is signed
off; the crosstalk reading is the project's own stricter check, and its
misses are listed below. The release run R6, `make signoff` with `signoff
run --release` on a clean checkout of e91b6f0 (54 min 55 s), gave SIGNOFF
PASS for all three configurations with the record check equal to S24 in
every figure, the same routed DEFs and the same own checks, the tile's
crosstalk reading failing as in S24.

After release 1.5, commit 53f7ecf ends each scan chain at its register
nearest the scan_out port's buffer and starts it at its register nearest the
scan_in port, since the last register of the tile's chain 3 stood some 90 um
from its port and made the tile's worst crosstalk endpoint. In trials from
run S24's tile placement the tile's crosstalk reading then read +2.1 ps
and -1.2 ps of setup at func SS (runs Y1, Y2; `runs/crosstalk_closure.rst`,
section 10). Its clean run S25 (commit f7edd0b) passed the sign-off command
at all three configurations, with the tile's crosstalk reading at -1.2 ps on
three cascade adders and the four tiles flat missing the reading's hold at
FF by 0.8 ps at a north station register behind `casc_in_data[116]`; it is
not released.

Run S23, the same command on commit e992b0d, passed the sign-off command at
all three configurations, and its crosstalk reading of the engine with IDENT
missed setup by 0.1 ps, at an address decode that the ECO had loaded with a
branch of some 35 um; commit 1127ba1 adds the ECO's taps. Run S21, on commit
02e8599, missed the ECO's goal of at most 100 rerouted nets (102), before the
ECO's routing changed. Release 1.4 (run S16, release run R5) passed the
sign-off command at all three configurations with release 1.3's tile.

## Targets and results

Each figure below comes from run S24 of commit 1127ba1, the engine being
that of release 1.5 with IDENT, unless another source is named; release
1.4's figures (run S16) stand in brackets where they changed, and for the
crosstalk reading release 1.2's too (run X2). Runs are listed in
`runs/runs.rst`. Figures that rest on the abstract SRAM model (typical view
only, 3.5 mW and 2 mW per macro assumed) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.06 GHz (943 ps) at SS 0.63 V 100 C, 35 ps setup uncertainty | setup slack +22.5 ps (tile; +17.0), +35.2 ps (engine; +36.5) | S24 |
| Hold | closed at FF, 8 ps hold uncertainty | +7.0 ps (tile; +12.8), +6.8 ps (engine; +8.3) | S24 |
| Scan shift at 100 MHz | setup and hold with `scan_en` timed | +5,751.5 / +7.0 ps (tile; +5,636.5 / +12.8), +6,554.8 / +6.8 ps (engine; +6,535.3 / +8.3) | S24 |
| Flat timing, four instances | setup and hold met at SS and FF | setup +36.2 ps, hold +4.0 ps, both modes (+42.5, +6.8) | S24 |
| One tile constraint set in all four contexts | every port group within its share and minimum delay | every group, 16.6 ps in hand at least (8.9), func and shift | S24 |
| Crosstalk reading, tile | setup at SS and hold at FF met, both modes | setup -13.1 ps on 11 endpoints at func SS, hold +3.8 ps (1.4: -9.9 on 4, +9.0; 1.2: -60.6, -11.2) | S24 (S16, X2) |
| Crosstalk reading, engine with IDENT | setup at SS and hold at FF met, both modes | setup +13.0 ps, hold +4.2 ps (1.4: +11.2, +5.3; 1.2: -134.7, -16.5) | S24 (S16, X2) |
| Crosstalk reading, flat | setup at SS and hold at FF met, both modes, every instance | setup +8.2 ps, hold +0.8 ps (1.4: +7.1, +1.6; 1.2: -112.0, -14.7) | S24 (S16, X2) |
| Top clock tree | planned structure; buffers and skew within 10% across two placements | release 1.5's tree at the clock-tree stage on the placements of releases 1.2 and 1.3: 704 and 691 buffers (1.8%), port registers spread 10.5 and 10.8 ps at SS (2.9%), 8.3 and 9.1 ps at FF (9.6%), all registers 17.9 and 15.2 ps at SS (15%), 13.5 and 14.8 ps at FF (9.6%); release 1.4's tree: 703 and 674 buffers (4.1%), port registers 17.4 and 19.8 ps at SS (14%), 16.3 and 20.5 ps at FF (26%). Routed in S24, port registers -4.7 to +6.5 ps at SS and -6.1 to +5.7 ps at FF of the mean (-14.6 to +18.9, -20.0 to +20.6) | C1 to C4 (crosstalk_closure.rst, Table 7), S24 |
| Clock nets | routing rules at both levels | coupled share of clock capacitance 22.7% in the tile and 27.6% at the top on sign-off's extraction (24.8%, 30.7%); clock pin slew at most 60.2 and 42.1 ps (59.7, 50.4); mean register arrival 177.8 and 321.2 ps at SS (176.8, 311.1) | S24 (`make clock-nets`) |
| Port budgets | operand 500, result 380, weight load and register 470, cascade 613 ps | in the SDC, sign-off `sdc` check passes | S24 |
| Row throughput | 128 nonzero MACs per cycle | 128 | bench `workload` |
| Column throughput | 128 nonzero MACs per cycle | 128; 128 downstream of a second engine | bench `workload`, `chain_pair` |
| Cascade latency | at most 8 cycles | 7 | bench `chain`, `chain_pair` |
| Tile outline | at most 16,400 um2 | 16,224 um2 (149.5 x 108.5 um) | S24 |
| Engine outline | at most 83,200 um2 | 82,334 um2 (360.5 x 228.4 um) | S24 |
| Tile utilization | 54% | 54.5% placed with scan (57.7% routed) | S24 |
| Channels between tiles | at most 12 um | 10.1 um west and east | S24 |
| SLVT share | at most 25% at each level | 0% in both levels | S24 |
| Static IR drop per rail | at most 3%, both levels summed | VDD 1.061%, VSS 1.327% (1.356%; estimates) | S24 |
| Size | 26,000 cells a tile, 15,000 at the top | 25,507 a tile, 23,631 at the top (23,637; synthesis) | S24 |
| Cells added by layout | at most 5,969 (tile) and 12,500 (top) | 5,799 (tile; 5,629), 9,720 (top; 9,930) | S24 |
| Standard-cell area, goals | at most 4,900 um2 (tile), 6,300 um2 (engine) | 4,785.29 um2 (4,747.39), 5,939.92 um2 with IDENT (5,935.14) | S24 |
| Scan | full scan, shift at 100 MHz | 20 chains of 1,520 to 2,497 flops at the engine's ports, all shifted | S24 |
| ECO of IDENT | frozen ports, pins, outline, clock tree, placement; goals of the plan | all held; 46 cells added, 0 moved, 0 resized, 95 nets rerouted (45, 0, 1, 88) | S24 |
| Standard-cell power (workload, TT) | reported beside earlier releases | 16.09 mW a tile, 73.81 mW the engine (73.52; 73.76 in 1.3; 72.20 in 1.2; 74.61 in 1.1); estimates | S24 (S16, S13, S10, S4) |
| Power (workload, TT) | reported | 38.09 mW a tile, 161.81 mW the engine, macros counted once as assumed (161.52; estimates; Specification, Table 18) | S24 |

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
- The crosstalk reading fails in releases 1.3 to 1.5 at the tile alone: in
  release 1.5 setup -13.1 ps on 11 endpoints at func SS (-9.9 ps on 4 in
  releases 1.3 and 1.4): `scan_out[3]`, whose launching register, the last
  of scan chain 3, stands some 56 um east and 41 um north of the port and is
  clocked 33 ps after the register that the port delays refer to, and ten
  cascade adders behind `casc_in_data`, after the attempts of
  `runs/crosstalk_closure.rst`, Table 3. So `make own-checks`, and with it
  `make signoff`, ends with a failure on that check. The engine with IDENT
  and the four tiles flat meet it, flat with only +0.8 ps of hold at FF
  (+1.6 ps in release 1.4).
- The top's hold repair mends misses, not margins (since release 1.4), so
  the engine keeps less hold in hand than in release 1.3: +6.8 ps at
  sign-off in release 1.5 (+8.3 ps in release 1.4, +12.9 ps in 1.3) and
  +4.0 ps flat (+6.8, +12.6 ps); the nearest port group lies 16.6 ps inside
  its zero minimum delay (`u_tile_sw`'s `casc_out_`, hold at FF; 8.9 ps in
  release 1.4). The top adds 9,720 cells (target 12,500).
- Hold at the top is thin in the flow's reading with crosstalk after the
  routed ECO stage: +3.6 ps in run S24, and +2.3 ps in run S21 at the north
  station's `casc_in_` capture registers, whose capture clock arrives after
  the port delays' reference register (design review, G5). The crosstalk
  reading of the engine with IDENT reads +4.2 ps of hold at FF in release
  1.5.
- Release 1.5's tree holds its clock buffers and its port registers' spread
  within 10% between the placements of releases 1.2 and 1.3 at the
  clock-tree stage, but the spread of all registers changes by 15% at SS
  (9.6% at FF), and the window of 5 ps around the mean holds at the
  clock-tree stage only: routed in run S24, the port registers lie from
  -4.7 to +6.5 ps at SS and -6.1 to +5.7 ps at FF (design review, G7).
  Release 1.4's tree changed its port registers' spread by 14% at SS and
  26% at FF (C1, C2).
- The trunk nets are not wider than the leaves. In releases 1.3 and 1.4
  the router wrote every wire of every trunk net at the default width and
  spacing (the layers' width tables list only the least width and five
  times it and more), so those trunks had neither the rule's width nor its
  spacing. Release 1.5 gives the trunks twice the spacing at the layer's
  width, which the router keeps; their resistance is not halved.
- The IDENT ECO's rerouted nets are close to the goal of 100: 95 in release
  1.5 (88 in 1.4). Before its routing changed, the router moved 24 wires of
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
  testbench patch expects IDENT there (0x0105 in release 1.5; the patch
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
