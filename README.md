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

Release 1.0 is commit 233e86d, tagged `v1.0`, which changes only documents
and run records after commit 2a91426. A `make signoff` from a clean checkout of 2a91426
(run S3, 36 min 45 s on 8 threads) rebuilt both levels to GDS and gave
SIGNOFF PASS for `sparse_tile` and for `sparse_engine`, and every one of the
project's own checks passed on those layouts: floorplan and scan targets,
abutment of two engines, utilization, channels, SLVT share, summed IR drop,
scan shift through all 20 chains, the four-state reset check and flat timing
of the four tile instances in both modes at SS and FF, judged against the
tile's shares. `signoff/pending` is empty, so by the project's bar the
design is signed off. The release run R1, `make signoff` with
`signoff run --release` on a clean checkout of 233e86d (36 min 19 s), gave
SIGNOFF PASS at both levels with every figure as in S3, and every own check
passed (`runs/signoff_release.rst`).

The single tile constraint set now holds in all four instances in both
modes. Every port group of every instance lies at least 17.5 ps inside its
share or zero minimum delay (`u_tile_sw` `step_` hold at FF). The two items
left open by the previous closure are closed at their causes: the spine
station that drives `u_tile_se`'s `casc_in_` stands beside those pins (the
latest cascade input arrival of any tile is now 276.3 ps against 414.9 ps),
and in the shift mode each tile chain now enters and leaves through one scan
stage register of the top, so no tile scan pin faces an engine port, with
`test_mode` held high as the static signal it is. The tile's shares were not
moved after the one rebudget (`doc/budget_record.rst`, section 5).

## Targets and results

Each figure below comes from run S3 of commit 2a91426 unless another source
is named. Runs are listed in `runs/runs.rst`. Figures that rest on the
abstract SRAM model (typical view only, 3.5 mW and 2 mW per macro assumed)
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.06 GHz (943 ps) at SS 0.63 V 100 C, 35 ps setup uncertainty | setup slack +3.9 ps (tile), +28.2 ps (engine) | S3 |
| Hold | closed at FF, 8 ps hold uncertainty | +3.3 ps (tile), +6.9 ps (engine) | S3 |
| Flat timing, four instances | setup and hold met at SS and FF | setup +25.5 ps, hold +8.2 ps, both modes | S3 |
| One tile constraint set in all four contexts | every port group within its share and minimum delay | every group, 17.5 ps in hand at least (func and shift) | S3 |
| Port budgets | operand 500, result 380, weight load and register 470, cascade 613 ps | in the SDC, sign-off `sdc` check passes | S3 |
| Row throughput | 128 nonzero MACs per cycle | 128 | bench `workload` |
| Column throughput | 128 nonzero MACs per cycle | 128; 128 downstream of a second engine | bench `workload`, `chain_pair` |
| Cascade latency | at most 8 cycles | 7 | bench `chain`, `chain_pair` |
| Tile outline | at most 16,400 um2 | 16,224 um2 (149.5 x 108.5 um) | S3 |
| Engine outline | at most 83,200 um2 | 82,334 um2 (360.5 x 228.4 um) | S3 |
| Tile utilization | 54% | 54.9% placed with scan (58.1% routed) | S3 |
| Channels between tiles | at most 12 um | 10.1 um west and east | S3 |
| SLVT share | at most 25% at each level | 0% in both levels | S3 |
| Static IR drop per rail | at most 3%, both levels summed | VDD 1.064%, VSS 1.367% (estimates) | S3 |
| Size | 26,000 cells a tile, 15,000 at the top | 25,507 a tile, 23,626 at the top (synthesis) | S3 |
| Scan | full scan, shift at 100 MHz | 20 chains of 1,520 to 2,496 flops at the engine's ports, all shifted | S3 |
| Power (workload, TT) | reported | 62.3 mW a tile, 258.7 mW the engine, estimates | S3 |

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
| `make bench` | the testbench's ten runs against the RTL |
| `make -C tb chain-pair chain-pair-pulse` | two engines chained through their cascade ports |
| `make -C tests/proofs all` | the proofs that the surviving mutants change no port behaviour, bounded for the drain queue (about 40 minutes) |
| `make global-place-tile` | the tile through synthesis, floorplan, grid, scan and global placement |
| `make route-tile gds-tile views-tile` | the routed tile, its GDS and its LEF and Liberty per corner |
| `make route-top gds-top views-top` | the routed engine on the tile's views, with its ECO stage, its GDS and views |
| `make equiv-tile` | equivalence of the placed tile netlist with the RTL |
| `make flat-timing` | flat timing of all four tile instances at SS and FF in both modes, judged against the tile's shares |
| `make own-checks` | floorplan, abutment, utilization, channels, SLVT, summed IR drop, scan shift, reset and flat timing checks |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF per corner and a self-contained SDC per mode and corner of both levels, with a manifest |
| `make handoff-sdc-check` | the hand-off SDC against the source SDC on the routed tile, one corner a session |

CI runs `bash .ci/run`: the testbench with coverage and mutants at both
levels, the two-engine runs, the operand-kill proofs, the tile through global
placement, its equivalence, the early sign-off of both levels, the
floorplan check and the own checks' failing cases. It closes with a line
`N passed, N failed`.

## Open items and limits

- `signoff/pending` is empty.
- `scan_en` is held by case analysis in both sign-off modes, so its change
  between shift and capture is not timed. `test_mode` is held likewise, and
  the rule that it falls only under reset (Interface Specification, section
  7) is stated but not simulated.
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
