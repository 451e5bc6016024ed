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

![Top level of the release 1.6 run, with the twelve routed tiles](doc/images/wge_top_release_87e3a04.png)

The figures below come from the release builds. Release 1.6 (tag `v1.6`)
is the `make signoff` of commit `87e3a04` on 2026-12-26 and 27, from a clean
checkout with an empty build folder (`runs/release_87e3a04.rst`); its tile
layout equals that of releases 1.4 and 1.5, and its top flow repeats that of
release 1.5 up to the ECO. Release 1.5 (tag `v1.5`) is the build of
`3e33c2c` (`runs/release_3e33c2c.rst`), release 1.3 (tag `v1.3`) the
`make signoff` of `6100a76` (`runs/release_6100a76.rst`). In release 1.6
**both levels read `SIGNOFF PASS`** and flat timing passes; the clock-tree
check, one of the project's own checks, fails on the register skew at FF and
on hold buffers per flop, so the design is **not signed off** as a whole.
Every open item stands in `signoff/pending` with its figures. The notes of
every release and the history are in `doc/release.rst`.

| Target | Limit | Release 1.3 (`6100a76`) | Release 1.5 (`3e33c2c`) | Release 1.6 (`87e3a04`) |
| --- | --- | --- | --- | --- |
| Tile sign-off | SIGNOFF PASS | **PASS**, 28 checks | **PASS**, 28 checks (layout of release 1.4) | **PASS**, 28 checks |
| Tile setup / hold WNS | >= 0 | +1.5 / +6.2 ps | +1.5 / +6.2 ps | +1.5 / +6.2 ps |
| Tile die area | <= 4,484 um2 | 4,483.6 um2 | 4,483.6 um2 | 4,483.6 um2 |
| Top sign-off | SIGNOFF PASS | **PASS**, 30 checks | **PASS**, 30 checks (second run) | **PASS**, 30 checks |
| Top setup WNS, SS 0.63 V 100 C, 5% OCV, 889 ps | >= 0 | +11.5 ps | +3.8 ps | +4.7 ps |
| Top hold WNS, FF / TT | >= 0 | +5.7 / +14.1 ps | +9.2 / +12.4 ps | +8.0 / +13.3 ps |
| Shift mode, `scan_en` setup SS / hold FF, tile and top | >= 0 | not timed | +5,960.9 / +18.0 ps and +5,163.8 / +39.7 ps | +5,960.9 / +18.0 ps and +657.6 / +8.0 ps over every shift path; ring side held, not timed |
| Top data slew, SS | <= 320 ps | 318.6 ps | 278.2 ps | 280.5 ps |
| Top port skew / clock-pin slew at TT | <= 44.45 ps / 60 ps | 21.3 ps (SS) / 37.4 ps | 25.6 ps (SS) / 45.2 ps | 25.2 ps (SS) / 44.1 ps |
| Static IR drop at the top, worst rail | <= 2% | 1.88% (VDD) | 1.90% (VDD) | 1.90% (VDD) |
| IR drop over both levels, VDD / VSS | <= 3% | 2.01% / 1.58% | 2.03% / 1.54% | 2.02% / 1.54% |
| Routing markers, DRC (sign-off's default windows), LVS | 0, clean | 0, clean | 0, clean | 0, clean |
| Top die area | <= 147,830 um2 | 147,825 um2 | 147,825 um2 | 147,825 um2 |
| Hold buffers at the top | <= 1 a flop | 11,065 (1.18 a flop) | 9,605 (1.02 a flop) | **9,615 (1.02 a flop)** |
| Register clock skew, SS / FF | <= 60 / 40 ps | 59.2 / **64.1** ps | **68.4 / 53.6** ps | 57.0 / **49.0** ps |
| E3 to E4, flat timing with all twelve tiles | <= 30 ps | +20.9 ps SS (tile 3), +13.3 ps FF (tile 10) | 26.4 ps SS (tile 2), **39.2 ps FF (tile 2)** | 7.3 ps SS (tile 8), 28.6 ps FF (tile 2) |
| Flat setup / hold | >= 0 | +11.5 / +4.1 ps | +3.8 / +5.7 ps | +4.7 / +2.5 ps |
| Power, sustained workload, TT | -- | 215.1 mW | 214.2 mW | 214.2 mW |
| Top cell area, tiles excluded | -- | 7,137.2 um2 | 7,140.6 um2 | 7,140.6 um2 |
| Throughput, sustained workload | >= 90% of 48 MACs a cycle | 92.2% | 92.2% | 92.2% |
| Operand latency, every tile; four-state reset | 4 edges; no unknown | pass; pass | pass; pass, with a job started through the ring after reset | pass; pass, with a job started through the ring after reset |
| Ring unit bench (crossings under resets) | all checks | 41 checks fail on its RTL | pass, four runs | pass, four runs (CI) |
| SLVT share, tile / top | <= 35% | 3.0% / 3.2% | 3.0% / 3.5% | 3.0% / 3.5% |
| Channels and feeds (floorplan check) | <= 12 um; feeds within 60 um | pass, 16 of 16 | pass, 16 of 16 | pass, 16 of 16 |
| Scan shift, every chain | all chains shift | tile 4, top 16 + 1 ring: pass | tile 4, top 16 + 1 ring: pass | tile 4, top 16 + 1 ring: pass |
| Coverage, lines / branches; mutants | >= 90%; >= 85% / 70% | 99.8% / 99.5%; pass | 99.8% / 99.2%; pass (96.7% / 100%) | 99.8% / 99.2%; pass (96.7% / 100%) |
| Build wall time | about 5 h | 4 h 31 min | 4 h 05 min for the top to its first sign-off (the tile's flow not run) | 6 h 05 min for one `make signoff` from an empty folder |

## Status

Release 1.6 lays both levels out again with one `make signoff` and changes
only the top's ECO (`flow/eco_leaf_balance.tcl`, `flow/eco_tile_lead.tcl`).
The ECO now trims the late edge of the clock tree: every register leaf
planned after the latest leaf that has no pad left gives up pads, whole
chains included, which took out the late leaf of `u_shuffle.g_word[9]` that
set release 1.5's register skew at SS. The tile lead may take a tile's whole
lead chain out, and it reads the `op_load` path with the offset at which
flat timing reads it; tiles 2 and 3, behind the corner repeater of the L,
lost all three pads, and tile 2's E3 to E4 at FF came from 39.2 to 28.6 ps.
The same ECO was first run on the top flow's database of the release 1.5
build (`runs/top_eco_late_edge.rst`), with the same figures.

* **Closed:** the specification, interface and review table; the reference
  model; the RTL at full size; the testbench (nine runs bit for bit, 92.2%
  MAC utilization); the ring unit bench's four runs; the four-state check
  with a job started through the ring; the tile's sign-off (`SIGNOFF PASS`,
  28 checks); the top's sign-off (`SIGNOFF PASS`, 30 checks), with setup
  and hold in both modes at SS, TT and FF, slew, port skew, clock-pin slew,
  IR drop, DRC on sign-off's windows, LVS, crossings, constraints, routing
  and the record of figures; `scan_en` in shift mode on every `clk` pin;
  operand latency, four-state reset, scan through every chain, SLVT share,
  floorplan, flat timing and IR sum in the release run; the register skew
  at SS; one `make signoff` from an empty build folder; CI (`make ci`:
  18 passed, 0 failed in a fresh clone of `87e3a04`, with an empty HOME).
* **Open,** with figures and causes in `signoff/pending` and
  `runs/release_87e3a04.rst`: the clock-tree check (register skew 49.0 ps
  at FF against 40 ps, its latest register the lone far register
  `u_ingest.dy_write_address[0]`; 9,615 hold buffers, 1.02 a flop, against
  9,605 in release 1.5); `scan_en` untimed into the `ring_clk` side in
  shift mode. After a ring reset, `BUSY` can read 1 up to four `clk`
  periods before the job has started, which the integration notes
  (Software) answer for `clk` slower than 889 ps. A power-up state whose
  held packet register holds a valid `START` to the node (about 18 flop
  bits) still raises a start request before the ring reset takes hold
  (review row N6). The four-state check simulates the RTL, not the
  synthesized netlist. Also open, as before: the surviving mutant at the
  configuration-copy gate of the top and control mutant 109 of the tile
  (`doc/verification.rst`); review rows C7, C8, H1 and C13
  (`doc/design_review.rst`); the flow's `6_final.sdc`, which keeps the port
  budgets' reference register chosen before the clock tree (listed for
  release 1.2 and not measured again); no test patterns, no power at FF or
  in shift mode, and no check of current density.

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

`make top-signoff-close` is the closing stage that ran after the first
sign-off of the release 1.4 build, at commit `6b7477b`: flavour swaps judged
on sign-off's own parasitics, the notch keep-out strips taken out of the
database, then the top's sign-off and checks again. It found nothing to
swap, and a sign-off of its database read no routing marker and the same
hold misses (`runs/release_6b7477b.rst`). It stays in the Makefile outside
`make signoff` and CI; since `3e33c2c` the ECO's touch-up takes the strips
out itself, so on a later database the stage stops at the strips.

`make tile-eco-final`, the tile's ECO of records `tile_eco` and
`tile_rebuild` (run on the RTL of commit `77ff3c8`), stays in the Makefile
outside `make signoff` and CI, since the present tile needs no ECO.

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
| `doc/` | specification, interface, hub structure, implementation, verification, design review, integration notes, power, releases |
| `runs/` | run table and records |
