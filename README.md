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

The figures below come from the runs on commits `1f2f709` to `0ac6684` (RTL frozen at `77ff3c8`): the tile's whole sign-off on its base layout (`runs/tile_rebuild.rst`), the top's whole sign-off on its base layout, and its whole sign-off after the third round of its ECO, the top of record (`runs/top_rebuild.rst`, run on `0ac6684`). The picture is the top of record. The tile is signed off; the top is not: one check, slack, is open (hold at FF on 64 paths into tile 7).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Tile sign-off | SIGNOFF PASS | **PASS**, 26 checks | tile sign-off, `runs/tile_rebuild.rst` |
| Tile setup WNS, SS 0.63 V 100 C, 5% OCV, 889 ps | >= 0 | +1.5 ps | tile sign-off |
| Tile hold WNS, FF | >= 0 | +6.2 ps | tile sign-off |
| Tile port skew / clock skew | <= 44.4 ps | 13.8 / 31.4 ps | tile sign-off |
| Top sign-off | SIGNOFF PASS | **OPEN**: 28 checks pass, DRC, LVS, routing, electrical, clocks and IR among them; slack open (`signoff/pending`) | top sign-off after ECO round 3, `runs/top_rebuild.rst` |
| Top setup WNS, SS | >= 0 | +24.8 ps (-53.8 ps on 65 endpoints before the ECO) | top sign-off |
| Top hold WNS, FF / TT | >= 0 | -17.7 ps on 64 endpoints, all feed-to-tile-7 `op_x` paths / +1.8 ps (-12.4 / -4.2 before) | top sign-off |
| Top data slew, SS | <= 320 ps | 311.4 ps, no pin over (621.1 ps on 17 before) | top sign-off |
| Top port skew / clock-pin slew at TT | <= 44.45 ps / 60 ps | 34.2 ps / 58.1 ps (73.6 / 119.0 before) | top sign-off |
| E3 to E4 clock skew, every tile | <= 30 ps | -20.3 to +29.7 ps SS at eleven tiles; tile 7 +60.4 ps SS, +62.3 ps FF | flat timing, `runs/top_flat_timing.txt` |
| Flat timing of the top with all twelve tiles | setup, hold >= 0 | setup -3.2 ps SS, hold -25.3 ps FF | flat timing |
| Throughput, sustained workload | >= 90% of 48 MACs a cycle | 92.2% | bench run `workload` |
| Operand latency, every tile | <= 4 cycles, equal at all tiles | 4 at all twelve | `scripts/check_latency.py` |
| SLVT share, tile / top | <= 35% | 3.0% / 3.0% of the routed cells | `scripts/check_vt_share.py` |
| Tile cells | about 27,000 (ceiling 54,000) | 18,039 synthesized, 20,602 placed | tile sign-off |
| Top cells, tiles excluded | about 18,500 (ceiling 37,000) | 31,060 synthesized, 59,984 placed (16,609 hold buffers before the ECO, 1,211 more in its three rounds) | top sign-off |
| Tile outline, starting utilization | square, 60% | 66.96 um, 61.1% | tile floorplan |
| Channels between tiles | <= 12 um | 11.86 to 11.93 um | top floorplan check |
| Static IR drop, tile / top / sum | 1% / 2% / 3% | 0.15% / 1.82% VDD, 1.57% VSS / 1.95% VDD, 1.72% VSS | sign-off of each level, `scripts/check_ir_sum.py` |
| DRC, LVS | clean | clean at both levels (top DRC on 305 of 1,521 windows) | sign-off of each level |
| Scan shift, every chain | all chains shift | tile 4 chains, top 16 + 1 ring chain: pass | `scripts/check_scan.py` |
| Coverage, lines / branches | >= 90% | 99.8% / 99.5% (top), 100% / 100% (tile) | sign-off coverage |
| Mutants caught, all / control | >= 85% / 70% | 96.7% / 100% (top), 100% / 95% (tile) | sign-off mutants |

## Status

The tile is signed off (`SIGNOFF PASS`); the top is not (`SIGNOFF OPEN`).
The RTL is frozen from commit `77ff3c8` (specification, "RTL freeze"), and CI
measures coverage.

* **Closed:** the specification, interface and review table; the bit-exact
  reference model; the RTL of every unit at full size; the testbench, whose
  nine runs pass bit for bit with 92.2% MAC utilization on the sustained
  workload, with coverage and mutants above their bars; the operand latency of
  four edges at all twelve tiles; the tile, rebuilt from an empty folder and
  signed off on its base layout; CI (`make ci`: 18 steps, 0 failed, about
  14 minutes in a fresh clone of `6cb75b9` with an empty HOME; the later
  commit changes this line only).
* **Top, closed:** DRC, LVS, routing, parasitics, macros, electrical (slew
  and capacitance), clocks (port skew, clock-pin slew), static IR drop at the
  top and summed over both levels, gate simulation, the RTL comparison and the
  mutants, all on the top of record; setup at every corner; hold at TT and
  SS; the memory and select paths into `u_shuffle`, by useful skew in the ECO
  (the tree builder clocks the gated leaves there 100 to 150 ps before the
  register tree).
* **Top, open,** each with its figure in `signoff/pending`: hold -17.7 ps at
  FF on 64 endpoints, all short `op_x` paths from the feed registers of pair 3
  into tile 7. The third ECO round routed the touched nets globally from the
  routed database's guides and every net in detail along its guide, and found
  that the earlier rounds had judged their edited clock nets without wire
  (`runs/top_rebuild.rst`). Rerouting only the touched nets in detail still
  stops with DRT-1231 on an untouched flop's SE pin. A fourth round for the
  64 hold paths (`make top-eco4-final`) is scripted and its repair stage has
  run; its route had not finished when this landing was made. Flat timing
  reads setup -3.2 ps at SS, hold -25.3 ps at FF, and E4 60.4 ps after E3 at
  tile 7, whose clock buffer takes its clock over a 76 um wire; the feed
  register of pair 3 still sits about 145 um from its pins. Part of the flat
  figures is the 15 ps by which sign-off's extraction puts the tile's tree
  later than the tile's views.

Only `SIGNOFF PASS` at both levels, with the project's own checks passing,
signs the design off.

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

and `make handoff` collects the GDS, LEF, Liberty, netlist, SPEF and SDC of
both levels under `build/handoff/` for the cluster integrator.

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
