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
`doc/interface.rst`, the review of the plan is in `doc/design_review.rst` and
the tile's port budgets before and after the rebudget are in
`doc/budget_record.rst`.

## Status

A `make signoff` from a clean checkout of commit 77da84d rebuilt both levels
to GDS in 26 minutes and gave SIGNOFF PASS for `sparse_tile` and for
`sparse_engine`, and every one of the project's own checks passed on those
layouts: floorplan and scan targets, abutment of two engines, utilization,
channels, SLVT share, summed IR drop, scan shift through all 20 chains, the
four-state reset check and flat timing of the four tile instances in both
modes at SS and FF. By the project's bar the design is therefore signed off.
The RTL is frozen at commit 67d822b.

One requirement is not met in full and stays open in `signoff/pending`: in
the flat timing, the latest arrival at `u_tile_se`'s `casc_in_` pins is
418.2 ps against the tile's 414 ps share, so the single tile constraint set
does not bound those ports in that instance by 4 ps, although the path meets
by 57 ps. The tile's port budgets were rebudgeted once after the first flat
timing, as the specification allows, and both levels were closed again
(`doc/budget_record.rst`).

## Targets and results

Each figure below comes from the run named beside it. Run T7 is the tile of
commit 617c1d1 and runs E7 and F5 the engine of commit db193f8, whose layout
scripts are those of commit 77da84d; the clean `make signoff` of that commit
(run S1) gave the same verdicts and the same flat figures. Runs are listed in
`runs/runs.rst`. Figures that rest on the abstract SRAM model
(typical view only, 3.5 mW and 2 mW per macro assumed) are estimates.

The targets and the measured results are given in the table below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.06 GHz (943 ps) at SS 0.63 V 100 C, 35 ps setup uncertainty | setup slack +3.9 ps (tile), +14.1 ps (engine) | T7, E7 |
| Hold | closed at FF, 8 ps hold uncertainty | +3.3 ps (tile), +6.1 ps (engine) | T7, E7 |
| Flat timing, four instances | setup and hold met at SS and FF | setup +25.0 ps, hold +5.2 ps, both modes | F5 |
| Port budgets | operand 500, result 380, weight load and register 470, cascade 613 ps | in the SDC, sign-off `sdc` check passes | E7 |
| One tile constraint set in all four contexts | every port group within its share | all but `u_tile_se` `casc_in_` (418.2 ps against 414 ps) | F5 (open) |
| Row throughput | 128 nonzero MACs per cycle | 128 | bench `workload` |
| Column throughput | 128 nonzero MACs per cycle | 128, also four engines chained | bench `workload`, `chain` |
| Cascade latency | at most 8 cycles | 7 | bench `chain` |
| Tile utilization | 54% | 54.9% placed with scan (58.1% routed) | T7 |
| Channels between tiles | at most 12 um | 10.1 um west and east | E7 |
| SLVT share | at most 25% at each level | 0% in both levels | T7, E7 |
| Static IR drop per rail | at most 3%, both levels summed | 1.37% (VSS: 0.23% tile + 1.14% engine), an estimate | T7, E7 |
| Size | 26,000 cells a tile, 15,000 at the top | 25,507 a tile, 23,547 at the top (synthesis) | T7, E7 |
| Scan | full scan, shift at 100 MHz | 20 chains shifted, 1,518 to 2,496 flops | scan shift check |
| Power (workload, TT) | reported | 62.3 mW a tile, 258.9 mW the engine, an estimate | T7, E7 |

## Building

The tools the project needs are the installed `signoff` command (the
project's sign-off), the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
OpenROAD, KLayout, Verilator and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also gives their
versions and the step each one runs. Every result is rebuilt from committed
files by `make`; `build/` is the output folder and is never committed.

| Command | Result |
|---|---|
| `make bench` | the testbench's ten runs against the RTL |
| `make global-place-tile` | the tile through synthesis, floorplan, grid, scan and global placement |
| `make route-tile gds-tile views-tile` | the routed tile, its GDS and its LEF and Liberty per corner |
| `make route-top gds-top views-top` | the routed engine on the tile's views, its GDS and views |
| `make equiv-tile` | equivalence of the placed tile netlist with the RTL |
| `make flat-timing` | flat timing of all four tile instances at SS and FF in both modes |
| `make own-checks` | floorplan, abutment, utilization, channels, SLVT, summed IR drop, scan shift, reset and flat timing checks |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels |

CI runs `bash .ci/run`: the testbench with coverage and mutants at both
levels, the tile through global placement, its equivalence, the early
sign-off of both levels, the floorplan check and the own checks' failing
cases. It closes with a line `N passed, N failed`.

## Open items and limits

- The tile's `casc_in_` share is exceeded by 4 ps in `u_tile_se` (see
  above). The engine's clock report puts `u_tile_se`'s registers 22 ps before
  the top's mean arrival at SS (14 to 24 ps for the four tiles), and centring
  the top's clock tree on the tiles would return that time.
- The SRAM macros are abstract: one typical timing view, assumed power, and
  no layout, so DRC and LVS take them as their LEF pins. Every figure that
  rests on them is an estimate.
- The sign-off DRC runs on a sample of windows. A spacing fault inside the
  tile was first found in the engine's sample (`runs/engine_signoff.rst`).
- `LANES` = 16 is not built; only 32 lanes are implemented.
- One mutant survives in the drain-queue counter of `u_tile_nw`, which no
  legal port stimulus reaches, and one branch of the register port's ordered
  acknowledge cannot be reached with an eight-entry weight FIFO that drains
  every cycle.
- The TT corner was not timed flat.
