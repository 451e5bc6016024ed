# Aeolian-WGE

Aeolian-WGE is the 3D convolution weight-gradient engine of a video-generation
training accelerator. It computes dW for grouped, dilated 3D convolutions with
causal temporal padding, from BF16 activation (X) and output-gradient (dY)
streams, by implicit im2col across time, height and width. Twelve copies of
one hardened MAC tile (`wge_tile`, four BF16 lanes with eight FP32
accumulators each) sit under an L-shaped top level (`wge_top`) with ten line
and dY buffers and four accumulator banks, on ASAP7 at 1.125 GHz (889 ps).
In all nine testbench runs every result matches the bit-exact reference
model.

![Top level of the release 1.3 run, with the twelve routed tiles](doc/images/wge_top_release_6100a76.png)

The figures below come from `make signoff` runs, each from a clean checkout
with an empty build folder. Release 1.1 (tag `v1.1`) is the run of commit
`3564782` (`runs/release_3564782.rst`), the first in which both levels read
`SIGNOFF PASS`, and release 1.2 (tag `v1.2`) that of commit `6abb23e`
(`runs/release_6abb23e.rst`). Release 1.3 (tag `v1.3`) is the run of
commit `6100a76` on 2026-12-25 (`runs/release_6100a76.rst`): **both levels
read `SIGNOFF PASS` from one `make signoff` run of 4 h 31 min, and every
project check passes but the clock-tree check**. The design is **not signed
off**: the clock-tree check fails on register skew at FF and on hold buffers
per flop, after four attempts, and stands in `signoff/pending` with its
figures. Release 1.0 and the history are in `doc/release.rst`.

| Target | Limit | Release 1.1 (`3564782`) | Release 1.2 (`6abb23e`) | Release 1.3 (`6100a76`) |
| --- | --- | --- | --- | --- |
| Tile sign-off | SIGNOFF PASS | **PASS**, 28 checks | **PASS**, 28 checks | **PASS**, 28 checks |
| Tile setup / hold WNS | >= 0 | +1.5 / +6.2 ps | +1.5 / +6.2 ps | +1.5 / +6.2 ps |
| Tile die area | <= 4,484 um2 | 4,483.6 um2 | 4,483.6 um2 | 4,483.6 um2 |
| Top sign-off | SIGNOFF PASS | **PASS**, 30 checks, the record check among them | **PASS**, 30 checks, the record check among them | **PASS**, 30 checks, the record check among them |
| Top setup WNS, SS 0.63 V 100 C, 5% OCV, 889 ps | >= 0 | +9.0 ps | +3.7 ps | +11.5 ps |
| Top hold WNS, FF / TT | >= 0 | +2.9 / +11.9 ps | +0.6 / +13.4 ps | +5.7 / +14.1 ps |
| Top data slew, SS | <= 320 ps | 299.7 ps | 303.1 ps | 318.6 ps |
| Top port skew / clock-pin slew at TT | <= 44.45 ps / 60 ps | 27.4 ps (FF) / 37.0 ps | 24.7 ps (SS) / 36.3 ps | 21.3 ps (SS) / 37.4 ps |
| Static IR drop at the top, worst rail | <= 2% | 1.88% (VDD) | 1.88% (VDD) | 1.88% (VDD) |
| IR drop over both levels, VDD / VSS | <= 3% | 2.01% / 1.58% | 2.01% / 1.58% | 2.01% / 1.58% |
| Routing markers, DRC (sign-off's 305 of 1,521 windows), LVS | 0, clean | 0, clean | 0, clean | 0, clean |
| Top die area | <= 147,830 um2 | 147,825 um2 | 147,825 um2 | 147,825 um2 |
| Hold buffers at the top | <= 1 a flop | 12,633 (1.34 a flop) | 12,088 (1.28 a flop) | 11,065 (1.18 a flop) |
| Register clock skew, SS / FF | <= 60 / 40 ps | 135.7 / 108.8 ps | 129.9 / 106.3 ps | 59.2 / 64.1 ps (SS passes) |
| E3 to E4, flat timing with all twelve tiles | <= 30 ps | +45.3 ps SS at tile 8; 5 tiles over at SS, none at FF | +46.1 ps SS at tile 8; 5 tiles over at SS, tile 8 at +30.2 ps at FF | **pass**: +20.9 ps SS (tile 3), +13.3 ps FF (tile 10) |
| Flat setup / hold | >= 0 | +9.0 / +2.9 ps | +3.7 / +0.6 ps | +11.5 / +4.1 ps |
| Power, sustained workload, TT | -- | 215.5 mW | 215.5 mW | 215.1 mW |
| Top cell area, tiles excluded | -- | 7,267.3 um2 | 7,226.6 um2 | 7,137.2 um2 |
| Throughput, sustained workload | >= 90% of 48 MACs a cycle | 92.2% | 92.2% | 92.2% |
| Operand latency, every tile; four-state reset | 4 edges; no unknown | pass; pass | pass; pass | pass; pass |
| SLVT share, tile / top | <= 35% | 3.0% / 3.1% | 3.0% / 3.1% | 3.0% / 3.2% |
| Channels and feeds (floorplan check) | <= 12 um; feeds within 60 um | pass, 16 of 16 | pass, 16 of 16 | pass, 16 of 16 |
| Scan shift, every chain | all chains shift | tile 4, top 16 + 1 ring: pass | tile 4, top 16 + 1 ring: pass | tile 4, top 16 + 1 ring: pass |
| Coverage, lines / branches; mutants | >= 90%; >= 85% / 70% | 99.8% / 99.5%, 96.7% / 100%; pass | same as 1.1 | same as 1.1 |
| `make signoff` wall time | about 5 h | 5 h 42 min | 4 h 22 min | 4 h 31 min |

## Status

Release 1.3 is a build in which both levels read `SIGNOFF PASS` from one
`make signoff` run from an empty build folder, within the five hours that
the release build is allowed, and in which every project check but the
clock-tree check passes. The design is not signed off. The RTL is frozen
from commit `77ff3c8`, with one change since: the feed stage's registers are
kept per pair (`rtl/wge_feed.sv`), for the cause in review row D4. Release
1.3 differs from 1.2 in the top's ECO alone: before any repair it sets the
clock again on the routed parasitics, since the clock stage balances the
tree on the placement estimate and the routed leaves of release 1.2 arrived
-31 to +88 ps from it (`runs/top_tile_lead.rst`, `doc/implementation.rst`,
ECO).

* **Closed:** the specification, interface and review table; the reference
  model; the RTL at full size; the testbench (nine runs bit for bit, 92.2%
  MAC utilization); the tile's sign-off; the top's sign-off (setup, hold,
  slew, port skew, clock-pin slew, IR drop, DRC on sign-off's windows, LVS,
  routing and the record of figures); the outline goals of both levels;
  flat timing across the hierarchy at SS and FF with E3 to E4 within 30 ps
  at every tile; operand latency, four-state reset, scan through every
  chain, SLVT share, floorplan and IR sum in the release run; register skew
  at SS (59.2 ps); the release build's wall time (4 h 31 min); the
  hand-off views of both levels (`make handoff`, about 7 minutes) and the
  top's Liberty models against its routed database (`make handoff-check`:
  every arc within 1.8 ps at SS and 1.5 ps at FF on the release 1.3 top);
  the power split by class (`doc/power.rst`); CI (`make ci`: 18 passed,
  0 failed in a fresh clone of `d1b6bc0`, tag `v1.3`, with an empty HOME).
* **Open,** with its figures and cause in `signoff/pending` and
  `runs/release_6100a76.rst`, after four attempts: the clock-tree check,
  on register skew at FF (64.1 ps against 40 ps, the ten latest registers
  all on one leaf whose lag is the routed wire above it) and on hold buffers
  per flop (11,065, 1.18 a flop, 8,933 of them from the clock stage, mostly
  on paths between clock groups that share only the first tree buffers).
  Also open: the surviving mutant at the configuration-copy gate of the top
  and control mutant 109 of the tile (`doc/verification.rst`); review rows
  C7, C8, H1 and C13 (`doc/design_review.rst`); the flow's `6_final.sdc`,
  which keeps the port budgets' reference register chosen before the clock
  tree, so the flow's own report read up to -7.1 ps of hold on X and dY port
  paths in record `top_eco_rerun` that sign-off does not see, and the ECO
  repairs those paths against a register about 19 ps early at FF (listed
  for release 1.2 and not measured again); the worst data
  slew at SS, 318.6 ps, 1.4 ps under its limit; no test patterns, no power
  at FF or in shift mode, and no check of current density.

Only `SIGNOFF PASS` at both levels, with the project's own checks passing,
signs the design off. `make signoff` runs the tile flow, the tile's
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
| --- | --- | --- | --- | --- |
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
