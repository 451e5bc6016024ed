# Aeolian-WGE

Aeolian-WGE is the 3D convolution weight-gradient engine of a video-generation
training accelerator. It computes dW for grouped, dilated 3D convolutions with
causal temporal padding, from BF16 activation (X) and output-gradient (dY)
streams, by implicit im2col across time, height and width. Twelve copies of
one hardened MAC tile (`wge_tile`, four BF16 lanes with eight FP32
accumulators each) sit under an L-shaped top level (`wge_top`) with ten line
and dY buffers and four accumulator banks, on ASAP7 at 1.125 GHz (889 ps).
Every result matches the bit-exact reference model.

![Top level of release 1.0 routed to GDS, with the twelve routed tiles](doc/images/wge_top_release.png)

Release 1.0 (tag `v1.0`) is the build of commit `ba01d98`: every figure below
comes from one `make signoff` run from a clean checkout with an empty build
folder, which took 4 h 22 min (`runs/release_1_0.rst`, log excerpts in
`runs/release_1_0_excerpt.txt`). The tag stands on a later commit that adds
documents, records and measurement scripts, and the reasons (not the keys) of
the pending rows. **The tile is signed off; the top is not.**

| Target | Limit | Release 1.0 |
| --- | --- | --- |
| Tile sign-off | SIGNOFF PASS | **PASS**, 28 checks |
| Tile setup / hold WNS | >= 0 | +1.5 / +6.2 ps |
| Tile die area | <= 4,484 um2 | 4,483.6 um2 |
| Top sign-off | SIGNOFF PASS | **FAIL**: 24 checks pass; slack, electrical, clocks, IR and routing open; record failed (OPEN once the record was renewed after the tag) |
| Top setup WNS, SS 0.63 V 100 C, 5% OCV, 889 ps | >= 0 | -30.6 ps on 3 endpoints (`scan_in[5]` into tile 11, `op_dy[29]` into tiles 7 and 6) |
| Top hold WNS, FF / TT | >= 0 | +7.1 / +13.1 ps |
| Top data slew, SS | <= 320 ps | 326.8 ps on 2 pins |
| Top port skew / clock-pin slew at TT | <= 44.45 ps / 60 ps | 46.9 ps (FF) on 3 registers / 131.4 ps on 69 pins |
| Static IR drop at the top, VDD / VSS | <= 2% | 1.83% / 2.04% |
| IR drop over both levels | <= 3% | 1.96% / 2.19% |
| Routing markers | 0 | 1 (M2 spacing at the `dw_data[21]` pin) |
| Top die area | <= 147,830 um2 | 147,825 um2 |
| Register clock skew, SS / FF | <= 60 / 40 ps | 141.2 / 108.9 ps |
| E3 to E4 clock skew, every tile | <= 30 ps | -10.3 to +43.3 ps SS, -19.1 to +19.8 ps FF (clock-tree check) |
| Hold buffers at the top | <= 1 a flop (8,753) | 11,267 (1.29 a flop) |
| Flat timing with all twelve tiles | setup, hold >= 0; E3 to E4 <= 30 ps | setup -59.6 ps SS, hold +6.9 ps FF; E3 to E4 +57.8 ps SS at tile 8 |
| Feed registers within 60 um of their pair's pins | all pairs | all pairs (merged `op_dy` set counted as shared) |
| Power, sustained workload, TT | -- | 210.2 mW in sign-off, with the SRAM views' clock-pin energy; the split by class in `doc/power.rst` is of the former top of record (210.8 mW) |
| Top cell area, tiles excluded | -- | 6,673.4 um2, 48,674 cells |
| Throughput, sustained workload | >= 90% of 48 MACs a cycle | 92.2% |
| Operand latency, every tile | 4 edges at all tiles | 4 at all twelve |
| Four-state reset | no unknown control output | pass |
| SLVT share, tile / top | <= 35% | 3.0% / 3.1% |
| Channels between tiles | <= 12 um | pass (floorplan check) |
| DRC, LVS | clean | clean (top DRC on 305 of 1,521 windows) |
| Scan shift, every chain | all chains shift | tile 4, top 16 + 1 ring: pass |
| Coverage, lines / branches; mutants, all / control | >= 90%; >= 85% / 70% | top 99.8% / 99.5%, 96.7% / 100% (one survivor); tile 100% / 100%, 100% / 95% |
| `make signoff` wall time | about 5 h | 4 h 22 min |

## Status

The tile is signed off (`SIGNOFF PASS`); the top is not. The RTL is frozen
from commit `77ff3c8`.

* **Closed:** the specification, interface and review table; the reference
  model; the RTL at full size; the testbench (nine runs bit for bit, 92.2%
  MAC utilization); the tile's sign-off; the release build within five hours
  from an empty folder; hold at every corner of the top; the feed placement;
  the outline goals of both levels; the IR sum over both levels; the
  hand-off views (`make handoff`, about 7 minutes on the release build); CI
  (`make ci`: 18 passed, 0 failed in fresh clones of `ba01d98` and of
  `4b2d5d8`, the commit that adds the clock-tree switches, with an empty
  HOME, 17 to 20 minutes beside other runs).
* **Open,** each with its figure and cause in `signoff/pending` and
  `doc/release.rst`: the top's setup (the merged `op_dy` register set into
  tiles 6 and 7, and a functional-mode check on `scan_in[5]` into tile 11),
  data slew on two pins, the clock-pin slew of one `u_shuffle` leaf, the port
  skew of `u_drain.dw_valid`, the VSS drop at `clock_memory_10`, one M2
  spacing marker at a notch pin, the
  register skew, E3 to E4 at tiles 8 and 9 at SS, hold buffers at 1.29 a
  flop, the top's Liberty models against its routed database, and the
  surviving mutant at the configuration-copy gate.
* **Record of figures:** `runs/signoff.csv` was renewed after the tag by
  `signoff run signoff/wge_top.toml --record` on the release build, which
  read the same figures and `SIGNOFF OPEN`.
* **Next:** the leaf balance of the top's clock tree with the scan chains
  ordered by clock leaf (`runs/top_leaf_balance.rst`), which at global route
  takes about a fifth off the register skew and cuts the hold buffers to 1.03
  a flop; it is in the flow behind `CLOCK_LEAF_BALANCE` and
  `SCAN_LEAF_ORDER`, off by default, and has not been routed. Also a
  register set of `op_dy` for each pair and the notch pin's spacing marker.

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
