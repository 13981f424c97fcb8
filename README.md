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

Release 1.1 is commit 25c71fe, which records run S4 in `runs/signoff.csv`
and changes only documents, run records and the make rule of a report (the
cell breakdown) after commit b26d1cb. Release 1.0 is commit 233e86d. Releases are named by
their commit, and the repository carries no tags. IDENT (register 0x0009)
reads 0x0101 in release 1.1 and 0 in release 1.0.

Release 1.1 is release 1.0 with two changes. `scan_en` is now timed in the
`shift` mode at both levels, which first failed: hold at both levels and the
tiles' `scan_en` pins up to 643 ps beyond their share. The top now registers
`scan_en` once before its tree, and the tile repairs the enable's hold
(`runs/scan_enable_timing.rst`). IDENT is added by a scripted functional ECO
on the routed database of that frozen engine (`eco/`, Specification,
section 15): one register, its copied input cone, an AND-OR gate with a tie
cell and a spare tie in front of each `reg_rdata[15:0]` port buffer, no cell
of the start moved (`runs/ident_eco.rst`). The testbench gained a run of the
`test_mode` rule and, for release 1.1, a run of IDENT.

A `make signoff` from a clean checkout of b26d1cb (run S4, 63 min 23 s on 8
threads) rebuilt the tile, the frozen engine and the ECO to GDS and gave
SIGNOFF PASS for `sparse_tile`, `sparse_engine` and `sparse_engine-ident`,
and every one of the project's own checks passed on both engines: floorplan
and scan targets, abutment of two engines, utilization, channels, SLVT
share, summed IR drop, scan shift through all 20 chains, the four-state
reset check and flat timing of the four tile instances in both modes at SS
and FF, judged against the tile's shares (`runs/signoff_release_1_1.rst`).
`signoff/pending` is empty, so by the project's bar release 1.1 is signed
off. The release run R2, `make signoff` with `signoff run --release` on a
clean checkout of 25c71fe (59 min 43 s), gave SIGNOFF PASS for all three
configurations with the record check within 2% of S4, the same routed DEFs
and every own check passed.

## Targets and results

Each figure below comes from run S4 of commit b26d1cb, for the engine of
release 1.1, unless another source is named. Runs are listed in
`runs/runs.rst`. Figures that rest on the abstract SRAM model (typical view
only, 3.5 mW and 2 mW per macro assumed) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.06 GHz (943 ps) at SS 0.63 V 100 C, 35 ps setup uncertainty | setup slack +2.5 ps (tile), +24.4 ps (engine) | S4 |
| Hold | closed at FF, 8 ps hold uncertainty | +4.4 ps (tile), +6.3 ps (engine) | S4 |
| Scan shift at 100 MHz | setup and hold with `scan_en` timed | +5,769.2 / +4.4 ps (tile), +6,504.7 / +6.3 ps (engine) | S4 |
| Flat timing, four instances | setup and hold met at SS and FF | setup +22.3 ps, hold +8.1 ps, both modes | S4 |
| One tile constraint set in all four contexts | every port group within its share and minimum delay | every group, 19.1 ps in hand at least (func and shift) | S4 |
| Port budgets | operand 500, result 380, weight load and register 470, cascade 613 ps | in the SDC, sign-off `sdc` check passes | S4 |
| Row throughput | 128 nonzero MACs per cycle | 128 | bench `workload` |
| Column throughput | 128 nonzero MACs per cycle | 128; 128 downstream of a second engine | bench `workload`, `chain_pair` |
| Cascade latency | at most 8 cycles | 7 | bench `chain`, `chain_pair` |
| Tile outline | at most 16,400 um2 | 16,224 um2 (149.5 x 108.5 um) | S4 |
| Engine outline | at most 83,200 um2 | 82,334 um2 (360.5 x 228.4 um) | S4 |
| Tile utilization | 54% | 54.9% placed with scan (58.3% routed) | S4 |
| Channels between tiles | at most 12 um | 10.1 um west and east | S4 |
| SLVT share | at most 25% at each level | 0% in both levels | S4 |
| Static IR drop per rail | at most 3%, both levels summed | VDD 1.064%, VSS 1.317% (estimates) | S4 |
| Size | 26,000 cells a tile, 15,000 at the top | 25,507 a tile, 23,662 at the top (synthesis) | S4 |
| Scan | full scan, shift at 100 MHz | 20 chains of 1,520 to 2,497 flops at the engine's ports, all shifted | S4 |
| ECO of release 1.1 | frozen ports, pins, outline, clock tree, placement; goals of the plan | all held; 43 cells added, 0 moved, 79 nets rerouted | S4 |
| Power (workload, TT) | reported | 38.3 mW a tile, 162.6 mW the engine, macros counted once as assumed (estimates; Specification, Table 18) | S4 |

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
| `make route-top gds-top views-top` | the routed frozen engine on the tile's views, with its timing ECO stage, its GDS and views |
| `make route-ident gds-ident views-ident` | release 1.1: the patched RTL synthesized and the IDENT ECO on the frozen engine's routed database, its GDS and views |
| `make equiv-tile` | equivalence of the placed tile netlist with the RTL |
| `make flat-timing` | flat timing of all four tile instances at SS and FF in both modes, judged against the tile's shares |
| `make own-checks` | floorplan, abutment, utilization, channels, SLVT, summed IR drop, scan shift, reset and flat timing checks |
| `make own-checks-ident` | the same checks on the engine of release 1.1 |
| `make signoff` | the tile, the frozen engine and the ECO from a clean checkout to GDS, `signoff run` on `sparse_tile`, `sparse_engine` and `sparse_engine-ident` (`-D variant=-ident`), and the own checks on both engines |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF per corner and a self-contained SDC per mode and corner of the tile and of the release 1.1 engine, with a manifest |
| `make cell-breakdown` | the cells that layout and the ECO added to each level, by kind |
| `make handoff-sdc-check` | the hand-off SDC against the source SDC on the routed tile, one corner a session |

CI runs `bash .ci/run`: the testbench with coverage and mutants at both
levels and on the patched copy of release 1.1, the two-engine runs, the
operand-kill proofs, the tile through global placement, its equivalence, the
early sign-off of both levels and of release 1.1's synthesis, the floorplan
check and the own checks' failing cases. It closes with a line
`N passed, N failed`.

## Open items and limits

- `signoff/pending` is empty.
- `test_mode` is held by case analysis in both modes, as the static signal
  it is. The testbench run `test_mode` simulates its rule; the run
  `registers`, from release 1.0, lets `test_mode` fall without a reset,
  which the rule forbids, and only checks registers there.
- The registered `scan_en` changes the test protocol by one edge (Interface
  Specification, section 7). No run at a tester or with patterns from an
  ATPG tool was made.
- The reference model is that of release 1.0 and reads 0 at 0x0009. The
  testbench patch of release 1.1 expects IDENT there. The sign-off's random
  mutants drew none inside the IDENT logic; 70 mutants made by hand for it
  were all caught by the `ident` run, outside the sign-off.
- The ECO places its register beside the address port buffers, 82 um south
  of the register block, and its gates beside the read data port buffers,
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
