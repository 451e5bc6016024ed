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

The figures below come from the layouts and runs of commit `e81143d` (RTL unchanged since `de8464c`): the tile's whole sign-off run after its ECO (`runs/tile_eco.rst`), the top's whole sign-off run on its routed layout, recorded in `runs/signoff.csv` (`runs/top_route.rst`), and the bench and check figures of the same commit. The tile is signed off; the top is not.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Tile sign-off | SIGNOFF PASS | **PASS**, 26 checks | tile sign-off after ECO, `runs/tile_eco.rst` |
| Tile setup WNS, SS 0.63 V 100 C, 5% OCV, 889 ps | >= 0 | +6.2 ps | tile sign-off |
| Tile hold WNS, FF | >= 0 | +6.8 ps | tile sign-off |
| Tile port skew / clock skew | <= 44.4 ps | 7.1 / 17.5 ps | tile sign-off |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 21 checks pass, 9 open (each in `signoff/pending`) | top sign-off, `runs/top_route.rst` |
| Top setup WNS, SS | >= 0 | -63.2 ps (22 endpoints, scan input into tile 11) | top sign-off |
| Top hold WNS, FF | >= 0 | -12.5 ps (114 endpoints) | top sign-off |
| E3 to E4 clock skew, every tile | <= 30 ps | -64.9 to +78.5 ps SS, -68.9 to +68.5 ps FF; over 30 ps at 7 tiles | flat timing, `runs/top_flat_timing.txt` |
| Flat timing of the top with all twelve tiles | setup, hold >= 0 | setup -193.2 ps SS, hold -17.9 ps FF | flat timing |
| Throughput, sustained workload | >= 90% of 48 MACs a cycle | 92.2% | bench run `workload` |
| Operand latency, every tile | <= 4 cycles, equal at all tiles | 4 at all twelve | `scripts/check_latency.py` |
| SLVT share, tile / top | <= 35% | 4.0% / 3.1% of the routed cells | `scripts/check_vt_share.py` |
| Tile cells | about 27,000 (ceiling 54,000) | 18,150 synthesized, 20,925 placed | tile sign-off |
| Top cells, tiles excluded | about 18,500 (ceiling 37,000) | 31,060 synthesized, 53,355 placed (16,836 hold buffers) | top sign-off |
| Tile outline, starting utilization | square, 60% | 66.96 um, 61.6% | tile floorplan |
| Channels between tiles | <= 12 um | 11.86 to 11.93 um | top floorplan check |
| Static IR drop, tile / top / sum | 1% / 2% / 3% | 0.14% / 9.65% VDD, 6.34% VSS / 9.79% | sign-off of each level |
| DRC, LVS | clean | tile clean; top LVS pass, DRC: 4 rules of its grid broken (V6 and V8 via spacing, M6 and M7 strap width) | sign-off of each level |
| Scan shift, every chain | all chains shift | tile 4 chains, top 16 + 1 ring chain: pass | `scripts/check_scan.py` |
| Coverage, lines / branches | >= 90% | 99.8% / 99.5% (top), 100% / 100% (tile) | sign-off coverage |
| Mutants caught, all / control | >= 85% / 70% | 29 of 30 / 20 of 20 (top), 100% / 95% (tile) | sign-off mutants |

## Status

The tile is signed off (`SIGNOFF PASS`); the top is not.

* **Closed:** the specification, interface and review table; the bit-exact
  reference model; the RTL of every unit at full size; the testbench, whose
  nine runs pass bit for bit with 92.2% MAC utilization on the sustained
  workload, with coverage and mutants above their bars; the operand latency of
  four edges at all twelve tiles; CI (`make ci`: 18 steps, 0 failed, about
  14 minutes on eight cores, in a fresh clone).
* **Tile:** routed to GDS and signed off. The routed tile missed setup by
  39 ps behind the 87-load buffer of `op_load`; the scripted ECO
  (`make tile-eco-final`) swaps threshold voltages, splits that net into four
  buffered groups and routes the signal nets again from their guides, and its
  whole sign-off run is `SIGNOFF PASS` (setup +6.2 ps, hold +6.8 ps).
* **Top:** routed to GDS with no router violation. Its whole sign-off run is
  `SIGNOFF OPEN` with 21 checks passing, LVS among them. Open, each with its
  figure in `signoff/pending`:
  setup (-63.2 ps, scan input into tile 11) and hold (-12.5 ps FF);
  clock-pin and data slew behind the shuffle's clock gates; static IR drop
  (9.65%) and four DRC rules of the top's power grid, which need a new grid
  and floorplan; 138 clock-domain crossings without an entry; the tiles' scan
  inputs, which equivalence and RTL comparison see as changed; and seeded
  gate simulations in which tile assertions fire. Flat timing with all twelve
  tiles fails: E3 to E4 skew reaches 78.5 ps (limit 30), against about 10 ps
  in the clock-tree estimate. The feed register of pair 3 still sits about
  145 um from its pins.
* **RTL freeze** is not declared: the top's gate-simulation failures are not
  yet explained, and may call for an RTL change.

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
