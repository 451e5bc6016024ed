# Aeolian-WGE

Aeolian-WGE is the 3D convolution weight-gradient engine of a video-generation
training accelerator. It computes dW for grouped, dilated 3D convolutions with
causal temporal padding, from BF16 activation (X) and output-gradient (dY)
streams, by implicit im2col across time, height and width. Twelve copies of
one hardened MAC tile (`wge_tile`, four BF16 lanes with eight FP32
accumulators each) sit under an L-shaped top level (`wge_top`) with ten line
and dY buffers and four accumulator banks, on ASAP7 at 1.125 GHz (889 ps).
Every result matches the bit-exact reference model.

![Top level after the closure rebuild and its ECO, with the twelve routed tiles](doc/images/wge_top_closure.png)

Two builds carry figures. Release 1.0 (tag `v1.0`) is the build of commit
`ba01d98`: one `make signoff` run from a clean checkout with an empty build
folder, which took 4 h 22 min (`runs/release_1_0.rst`). The closure rebuild
is the top of commit `0cd0041`, rebuilt from synthesis in the development
build on the release tile, with its ECO and a whole sign-off
(`runs/top_closure.rst`); only the notch keep-out of `7522bc8` came later,
at the ECO's route. It is not yet a `make signoff` from an empty folder. **The tile is signed off; the top is not.**

| Target | Limit | Release 1.0 | Closure rebuild |
| --- | --- | --- | --- |
| Tile sign-off | SIGNOFF PASS | **PASS**, 28 checks | **PASS**, 28 checks (same tile) |
| Tile setup / hold WNS | >= 0 | +1.5 / +6.2 ps | +1.5 / +6.2 ps |
| Tile die area | <= 4,484 um2 | 4,483.6 um2 | 4,483.6 um2 |
| Top sign-off | SIGNOFF PASS | **FAIL**: slack, electrical, clocks, IR and routing open | **OPEN**: slack and electrical open, every other check passes |
| Top setup WNS, SS 0.63 V 100 C, 5% OCV, 889 ps | >= 0 | -30.6 ps on 3 endpoints | +5.1 ps |
| Top hold WNS, FF / TT | >= 0 | +7.1 / +13.1 ps | -14.1 ps on 1 endpoint / +0.5 ps |
| Top data slew, SS | <= 320 ps | 326.8 ps on 2 pins | 345.6 ps on 6 pins |
| Top port skew / clock-pin slew at TT | <= 44.45 ps / 60 ps | 46.9 ps (FF) / 131.4 ps on 69 pins | 38.4 ps (FF) / 38.6 ps |
| Static IR drop at the top, VDD / VSS | <= 2% | 1.83% / 2.04% | 1.82% / 1.38% |
| IR drop over both levels | <= 3% | 1.96% / 2.19% | 1.95% / 1.53% |
| Routing markers | 0 | 1 (M2 at the `dw_data[21]` pin) | 0 |
| Top die area | <= 147,830 um2 | 147,825 um2 | 147,825 um2 |
| Register clock skew, SS / FF | <= 60 / 40 ps | 141.2 / 108.9 ps | 120.3 / 95.6 ps |
| E3 to E4 clock skew, every tile (clock-tree check) | <= 30 ps | -10.3 to +43.3 ps SS | -14.8 to +37.4 ps SS, -9.7 to +31.1 ps FF |
| Hold buffers at the top | <= 1 a flop | 11,267 (1.29 a flop) | 10,863 (1.15 a flop of 9,413) |
| Flat timing with all twelve tiles | setup, hold >= 0; E3 to E4 <= 30 ps | setup -59.6 ps, hold +6.9 ps; E3 to E4 +57.8 ps SS | setup +5.1 ps, hold -14.1 ps; E3 to E4 +48.7 ps SS, -41.0 ps FF |
| Feed registers within 60 um of their pair's pins | all pairs | all pairs (merged `op_dy` set counted as shared) | all pairs, none shared |
| Power, sustained workload, TT | -- | 210.2 mW | 214.1 mW (split by class not rerun) |
| Top cell area, tiles excluded | -- | 6,673.4 um2 | 7,076 um2 |
| Throughput, sustained workload | >= 90% of 48 MACs a cycle | 92.2% | 92.2% |
| Operand latency, every tile | 4 edges at all tiles | 4 at all twelve | (RTL function unchanged, not rerun) |
| Four-state reset | no unknown control output | pass | (not rerun) |
| SLVT share, tile / top | <= 35% | 3.0% / 3.1% | 3.0% / 3.2% |
| Channels between tiles | <= 12 um | pass | pass (floorplan check, 16 of 16) |
| DRC, LVS | clean | clean | clean |
| Scan shift, every chain | all chains shift | tile 4, top 16 + 1 ring | top 16 + 1 ring: pass |
| Coverage, lines / branches; mutants | >= 90%; >= 85% / 70% | top 99.8% / 99.5%, 96.7% / 100% | pass in the top's sign-off |
| `make signoff` wall time | about 5 h | 4 h 22 min | not a `make signoff` run |

## Status

The tile is signed off (`SIGNOFF PASS`); the top is not. The RTL is frozen
from commit `77ff3c8`, with one change since: the feed stage's registers are
kept per pair (`rtl/wge_feed.sv`), for the cause in review row D4.

* **Closed:** the specification, interface and review table; the reference
  model; the RTL at full size; the testbench (nine runs bit for bit, 92.2%
  MAC utilization); the tile's sign-off; the release build within five hours
  from an empty folder; the feed placement with one register set per pair;
  the outline goals of both levels; and, in the closure rebuild, the top's
  setup at every corner, its clock-pin slew and port skew, its IR drop and
  its routing markers; the hand-off views (`make handoff`, about 7 minutes
  on the release build); CI (`make ci`: 18 passed, 0 failed in fresh clones
  of `0cd0041` and `7522bc8` with an empty HOME, about 17 minutes each beside
  other runs).
* **Open,** each with its figure and cause in `signoff/pending`: one hold
  path at FF into a feed register (-14.1 ps), data slew on six pins of
  `u_shuffle.g_word[2]`, E3 to E4 at seven tiles in flat timing, the
  register skew, hold buffers at 1.15 a flop, the top's Liberty models
  against its routed database (5.3 ps against 5 ps at FF on the release
  views), and the surviving mutant at the configuration-copy gate.
* **Next:** the ECO's repair judged on parasitics extracted after its own
  route, the tile leads set again on the routed tree, then one
  `make signoff` from an empty folder of the closure commit.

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
