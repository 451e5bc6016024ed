# Aeolian-WGE

Aeolian-WGE is the 3D convolution weight-gradient engine of a video-generation
training accelerator. It computes dW for grouped, dilated 3D convolutions with
causal temporal padding, from BF16 activation (X) and output-gradient (dY)
streams, by implicit im2col across time, height and width. Twelve copies of
one hardened MAC tile (`wge_tile`, four BF16 lanes with eight FP32
accumulators each) sit under an L-shaped top level (`wge_top`) with ten line
and dY buffers and four accumulator banks, on ASAP7 at 1.125 GHz (889 ps).
Every result matches the bit-exact reference model.

![Top level routed to GDS, with the twelve routed tiles](doc/images/wge_top.png)

The figures below come from two tops. The **top of record** is the routed top after the third round of its ECO (commits `1f2f709` to `0ac6684`, `runs/top_rebuild.rst`); it is the best routed database, and the hand-off views were made from it (`make handoff` on that database); it was built by the scripts of commit `0ac6684` and its ECO rounds, which `make signoff` no longer runs. The **rebuilt top** was built from synthesis with the new clock tree of the specification's Clock tree section (`make top-final` at commit `51da5bd`, `runs/top_clock_tree.rst`) and signed off before its ECO. The tile figures are the tile's sign-off on its base layout (`runs/tile_rebuild.rst`). The picture is the top of record. The tile is signed off; the top is not.

| Target | Limit | Top of record (ECO round 3) | Rebuilt top, before its ECO |
| --- | --- | --- | --- |
| Tile sign-off | SIGNOFF PASS | **PASS**, 26 checks (tile sign-off) | same tile |
| Tile setup / hold WNS | >= 0 | +1.5 / +6.2 ps | same tile |
| Top sign-off | SIGNOFF PASS | **OPEN**: 28 checks pass; slack open | **FAIL**: 24 pass; routing, IR, clocks, electrical fail; slack open |
| Top setup WNS, SS 0.63 V 100 C, 5% OCV, 889 ps | >= 0 | +24.8 ps | -39.0 ps on 21 endpoints |
| Top hold WNS, FF / TT | >= 0 | -17.7 ps on 64 / +1.8 ps | -22.1 ps on 33 / -12.6 ps on 1 |
| Top data slew, SS | <= 320 ps | 311.4 ps | 630 ps on 14 pins (`op_dy` into tiles 6 and 7) |
| Top port skew / clock-pin slew at TT | <= 44.45 ps / 60 ps | 34.2 / 58.1 ps | 48.1 ps on 3 registers / 130.6 ps on 60 pins |
| Static IR drop at the top, VDD / VSS | <= 2% | 1.82% / 1.57% | 1.83% / 2.04% |
| Routing markers | 0 | 0 | 1 (M2 spacing at the `dw_data[21]` pin) |
| Hold buffers at the top | <= 1 a flop (8,753) | 22,731 (2.6 a flop) | 9,501 (1.09 a flop) |
| Register clock skew, SS / FF | <= 60 / 40 ps | 178.2 / 130.5 ps | 144.2 / 111.8 ps |
| E3 to E4 clock skew, every tile | <= 30 ps | tile 7 +60.4 ps SS, +62.3 ps FF in flat timing | -11.5 to +46.9 ps SS, -16.1 to +22.0 ps FF (clock-tree check) |
| Flat timing with all twelve tiles | setup, hold >= 0 | setup -3.2 ps SS, hold -25.3 ps FF | setup -59.6 ps SS, hold -22.1 ps FF; E3 to E4 +61.3 ps SS at tile 9 |
| Feed registers within 60 um of their pair's pins | all pairs | all pairs (merged `op_dy` set counted as shared) | all pairs |
| Power, sustained workload, TT | -- | 154.0 mW (tiles 109.7, top cells 19.1, memories 25.2 at 1.8 mW each, an estimate); sign-off's 210.8 mW adds the SRAM views' own clock-pin energy, 56.6 mW (`doc/power.rst`) | -- |
| Top cell area, tiles excluded | -- | 7,521.1 um2, 59,984 cells | 6,540.8 um2 |
| Throughput, sustained workload | >= 90% of 48 MACs a cycle | 92.2% | 92.2% |
| Operand latency, every tile | 4 edges at all tiles | 4 at all twelve (`scripts/check_latency.py`) | same RTL |
| SLVT share, tile / top | <= 35% | 3.0% / 3.0% | -- |
| Channels between tiles | <= 12 um | 11.86 to 11.93 um | same floorplan |
| DRC, LVS | clean | clean (top DRC on 305 of 1,521 windows) | clean (305 of 1,521 windows) |
| Scan shift, every chain | all chains shift | tile 4, top 16 + 1 ring: pass | -- |
| Coverage, lines / branches; mutants | >= 90%; >= 85% / 70% | 99.8% / 99.5%; 96.7% / 100% | same RTL |

## Status

The tile is signed off (`SIGNOFF PASS`); the top is not. The RTL is frozen
from commit `77ff3c8`.

* **Closed:** the specification, interface and review table; the reference
  model; the RTL at full size; the testbench (nine runs bit for bit, 92.2%
  MAC utilization); the tile's sign-off; the feed placement (every pair's
  own feed cells within 60 um of its pins, once the `op_dy` register set that
  synthesis merges across the pairs is counted as shared); the hand-off views
  (`make handoff`, about 7 minutes, into `build/handoff/`); CI (`make ci`:
  18 passed, 0 failed in a fresh clone of `a1fcd37` with an empty HOME, about 24 minutes beside a running route).
* **The new clock tree** (specification, Clock tree): every clock-gate group
  and the register tree padded to one arrival at FF, the ports' and the
  memories' registers early by stated leads, the tiles on a branch of their
  own, scan chains grouped by gate. At the tree it cut the hold buffers from
  14,750 to 8,339 and the ``SI`` hold misses before repair from 2,424 to 124,
  and it reached global route without overflow and with setup met. Routed, it
  misses on several classes (table above): the leaves inside the tree
  builder's register tree spread over 112 ps at FF, which sets the port skew
  and many of the hold misses, and the lead set at FF drifts at SS (tiles 8
  and 9 +46.9 ps). An independent review of the clock-tree section
  (`doc/design_review.rst`, rows C1 to C10) predicted the SS drift and the
  cross-group hold misses.
* **Open,** each with its figure in `signoff/pending`: the top's slack and the
  other misses of the rebuilt top listed above; its one ECO stage
  (`make top-eco-final`) had not finished when these figures were written;
  the top's Liberty models against its routed database (`make handoff-check`,
  up to 46.9 ps, because `write_timing_model` leaves out the derate);
  hold buffers at 1.09 a flop against one; the surviving mutant at the
  configuration-copy gate, shown invisible at every port (`doc/verification.rst`).

Only `SIGNOFF PASS` at both levels, with the project's own checks passing,
signs the design off. `make signoff` now runs the tile flow, the tile's
sign-off, the top flow and its one ECO stage, the top's sign-off and the
project's own checks, and fails at the end if any step failed.

## Tools

The project needs the machine's `signoff` command (the sign-off: only
`SIGNOFF PASS` signs a level off), OpenROAD-flow-scripts with OpenROAD and
Yosys (`$FLOW_HOME`), the ASAP7 kit as the flow ships it, Verilator 5,
Icarus Verilog, Python 3 with the standard library, and KLayout's Python
module (`$PYTHON_EXE`) for the layout pictures.

## Tests

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the unit benches (model numerics, tile, address generator, ring,
drain, top smoke), the operand-latency and four-state reset checks, the
sign-off testbench with mutants, the tile through global placement with the
floorplan, scan-chain and SLVT checks, and the early sign-off checks of both
levels. It ends with a line `ci: N passed, N failed`.

The full build and sign-off of both levels, which takes hours, is

    make signoff

and `make handoff` writes the GDS, LEF, Liberty (SS, TT, FF), netlists, SPEF
and SDC per mode of both levels, with a manifest, under `build/handoff/` from
the routed databases (about 7 minutes); `make handoff-check` compares the
top's Liberty models with its routed database.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and simulation models of the macros and the clock gate |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | unit benches, probe benches of the own checks, generated cases |
| `constraints/` | SDC per level and mode |
| `flow/` | flow settings and Tcl hooks per level, scan insertion, ECO |
| `designs/`, `signoff/` | sign-off configurations, locked limits, open items (`signoff/pending`) |
| `scripts/` | own checks and the CI runner |
| `doc/` | specification, interface, hub structure, implementation, verification, design review |
| `runs/` | run table and records |
