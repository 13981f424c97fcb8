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

Release 1.2 is commit 5a4e54b, which records run S10 in `runs/signoff.csv`
and changes only documents, run records and the layout pictures after commit
56d52fa. Release 1.1
is commit 25c71fe and release 1.0 commit 233e86d. Releases are named by their
commit, and the repository carries no tags. IDENT (register 0x0009) reads
0x0102 in release 1.2, 0x0101 in release 1.1 and 0 in release 1.0.

Release 1.2 is release 1.1 with the cells that layout added without need
taken out, each class at its cause (`runs/recovery.rst`). The RTL, the
testbench (locked), the constraints, the limits, the pins, pin order,
outlines and power grids of both levels are those of release 1.1, so its
LEFs place as before. The layout tool no longer buffers nets into and over
the tiles against crosstalk, which no limit asks for (6,524 buffers at the
top). The scan chains are put in the order of the clock tree's leaves once
the tree stands, so that neighbours share a clock (scan-path hold buffers
from 2,600 to 138 at the top and from 1,507 to 82 in the tile). Hold repair
may use the kit's delay cells, except on the tile's cascade inputs, which
are short of setup too, and on the engine's register port, whose buffers the
IDENT ECO needs. One delay cell stands at each of `u_tile_sw`'s cascade
outputs ahead of its fork to two station registers (2,050 hold buffers
there before; 386 delay cells and 262 hold buffers now). The tile's
placement keeps no buffers of its own repair, and the top's clock tree
holds at most 40 sinks a leaf. The IDENT ECO of release 1.1 runs unchanged
but for the release number on the recovered engine.

Layout adds 4,055 cells to the tile (6,632 in release 1.1) and 8,729 to the
top (18,778), against targets of at most 5,969 and 12,500. The standard
cells of the tile take 4,638.03 um2 (4,877.42) and those of the top
5,712.08 um2 (6,561.28). The engine's standard-cell power at the
workload is 72.20 mW against 74.61 mW (estimates, Specification,
Table 18).

A `make signoff` from a clean checkout of 56d52fa (run S10, 38 min 27 s on 8
threads) rebuilt the tile, the engine and the ECO to GDS and gave SIGNOFF
PASS for `sparse_tile`, `sparse_engine` and `sparse_engine-ident`, and
every one of the project's own checks passed on both engines: floorplan
and scan targets, abutment of two engines, utilization, channels, SLVT
share, summed IR drop, scan shift through all 20 chains, the four-state
reset check and flat timing of the four tile instances in both modes at SS
and FF, judged against the tile's shares (`runs/signoff_release_1_2.rst`).
`signoff/pending` is empty, so by the project's bar release 1.2 is signed
off. The release run R3, `make signoff` with `signoff run --release` on a
clean checkout of 5a4e54b (40 min 8 s), gave SIGNOFF PASS for all three
configurations with the record check within 2% of S10, the same routed DEFs
and every own check passed.

## Targets and results

Each figure below comes from run S10 of commit 56d52fa, the engine being
that of release 1.2 with IDENT, unless another source is named; release
1.1's figures (run S4) stand in brackets where they changed. Runs are listed
in `runs/runs.rst`. Figures that rest on the abstract SRAM model (typical
view only, 3.5 mW and 2 mW per macro assumed) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.06 GHz (943 ps) at SS 0.63 V 100 C, 35 ps setup uncertainty | setup slack +6.8 ps (tile; +2.5), +13.5 ps (engine; +24.4) | S10 |
| Hold | closed at FF, 8 ps hold uncertainty | +0.5 ps (tile; +4.4), +3.0 ps (engine; +6.3) | S10 |
| Scan shift at 100 MHz | setup and hold with `scan_en` timed | +5,639.0 / +0.5 ps (tile), +6,488.5 / +3.0 ps (engine) | S10 |
| Flat timing, four instances | setup and hold met at SS and FF | setup +15.3 ps, hold +7.0 ps, both modes (+22.3, +8.1) | S10 |
| One tile constraint set in all four contexts | every port group within its share and minimum delay | every group, 25.6 ps in hand at least (19.1), func and shift | S10 |
| Port budgets | operand 500, result 380, weight load and register 470, cascade 613 ps | in the SDC, sign-off `sdc` check passes | S10 |
| Row throughput | 128 nonzero MACs per cycle | 128 | bench `workload` |
| Column throughput | 128 nonzero MACs per cycle | 128; 128 downstream of a second engine | bench `workload`, `chain_pair` |
| Cascade latency | at most 8 cycles | 7 | bench `chain`, `chain_pair` |
| Tile outline | at most 16,400 um2 | 16,224 um2 (149.5 x 108.5 um) | S10 |
| Engine outline | at most 83,200 um2 | 82,334 um2 (360.5 x 228.4 um) | S10 |
| Tile utilization | 54% | 54.5% placed with scan (56.8% routed; 58.3%) | S10 |
| Channels between tiles | at most 12 um | 10.1 um west and east | S10 |
| SLVT share | at most 25% at each level | 0% in both levels | S10 |
| Static IR drop per rail | at most 3%, both levels summed | VDD 1.068%, VSS 1.343% (1.064%, 1.317%; estimates) | S10 |
| Size | 26,000 cells a tile, 15,000 at the top | 25,507 a tile, 23,653 at the top (synthesis) | S10 |
| Cells added by layout | at most 5,969 (tile) and 12,500 (top) | 4,055 (tile; 6,632), 8,729 (top; 18,778) | S10 (S4) |
| Standard-cell area, goals | at most 4,700 um2 (tile), 5,800 um2 (engine) | 4,638.03 um2 (4,877.42), 5,716.21 um2 with IDENT (6,565.48) | S10 (S4) |
| Scan | full scan, shift at 100 MHz | 20 chains of 1,520 to 2,497 flops at the engine's ports, all shifted | S10 |
| ECO of IDENT | frozen ports, pins, outline, clock tree, placement; goals of the plan | all held; 42 cells added, 0 moved, 80 nets rerouted | S10 |
| Standard-cell power (workload, TT) | not to rise | 15.94 mW a tile (16.27), 72.20 mW the engine (74.61); estimates | S10 (S4) |
| Power (workload, TT) | reported | 37.94 mW a tile, 160.20 mW the engine, macros counted once as assumed (38.27, 162.61; estimates; Specification, Table 18) | S10 (S4) |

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
| `make own-checks` | floorplan, abutment, utilization, channels, SLVT, summed IR drop, scan shift, reset and flat timing checks |
| `make own-checks-ident` | the same checks on the engine with IDENT |
| `make signoff` | the tile, the engine and the ECO from a clean checkout to GDS, `signoff run` on `sparse_tile`, `sparse_engine` and `sparse_engine-ident` (`-D variant=-ident`), and the own checks on both engines |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF per corner and a self-contained SDC per mode and corner of the tile and of the engine with IDENT, with a manifest |
| `make cell-breakdown` | the cells that layout and the ECO added to each level, by kind |
| `make buffer-sources` | the hold buffers and the slew and load buffers of each routed level, by the driver that synthesis made and by what they reach |
| `make hold-movement` | FF hold slack of the endpoints behind hold buffers from the repair's estimates to the routed layout, by percentile |
| `make handoff-sdc-check` | the hand-off SDC against the source SDC on the routed tile, one corner a session |

CI runs `bash .ci/run`: the testbench with coverage and mutants at both
levels and on the patched copy with IDENT, the two-engine runs, the
operand-kill proofs, the tile through global placement, its equivalence, the
early sign-off of both levels and of the patched synthesis, the floorplan
check and the own checks' failing cases. It closes with a line
`N passed, N failed`.

## Open items and limits

- `signoff/pending` is empty.
- The top's clock tree is built with at most 40 sinks a leaf. The tree
  builder's count of buffers does not follow that limit steadily (375 to
  642 buffers on the same placement for limits of 24 to 64), so a changed
  netlist may need the limit chosen again (`runs/recovery.rst`, section 4).
- The IDENT ECO adds one buffer in front of each new register input that
  misses hold and stops if that is not enough. On the engines of trials A1,
  A2 and C40 and of run S6 it stopped; on release 1.2 it passed. It also
  takes a port's buffer only where the first cell behind the port is a
  buffer, so the engine's register port is repaired without delay cells.
- The tile's hold slack is +0.5 ps at FF, on a cascade input path
  that is short of setup as well (share 414 ps, zero minimum delay); release
  1.1 had +4.4 ps there.
- The top's setup rebuffers (3,735) stay: they serve slew, load and fanout,
  and placement without them traded them for as many repair buffers and
  lost setup (probe P10).
- The scan order inside each chain changed with release 1.2 (by clock leaf);
  chain lengths and inversions are those of release 1.1, and patterns come
  from the netlist of the release used.
- `test_mode` is held by case analysis in both modes, as the static signal
  it is. The testbench run `test_mode` simulates its rule; the run
  `registers`, from release 1.0, lets `test_mode` fall without a reset,
  which the rule forbids, and only checks registers there.
- The registered `scan_en` changes the test protocol by one edge (Interface
  Specification, section 7). No run at a tester or with patterns from an
  ATPG tool was made.
- The reference model is that of release 1.0 and reads 0 at 0x0009. The
  testbench patch expects IDENT there (0x0102 in release 1.2; the patch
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
