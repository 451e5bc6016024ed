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

![Top level of the release 1.4 run, with the twelve routed tiles](doc/images/wge_top_release_6b7477b.png)

The figures below come from `make signoff` runs, each from a clean checkout
with an empty build folder. Release 1.4 (tag `v1.4`) is the run of commit
`6b7477b` on 2026-12-26 (`runs/release_6b7477b.rst`), release 1.3 (tag
`v1.3`) that of commit `6100a76` (`runs/release_6100a76.rst`). Release 1.4
repairs three faults of the ring node's crossings and times `scan_en` in
shift mode. In its build **the tile reads `SIGNOFF PASS` and the top reads
`SIGNOFF FAIL`**, on hold at FF (-0.6 ps on five endpoints) and on one
routing marker, which the closing stage removed, and the clock-tree and
flat-timing checks fail. The design
is **not signed off**, and at the top release 1.4 stands behind release 1.3,
whose sign-off passed. Every open item stands in `signoff/pending` with its
figures. The notes of every release and the history are
in `doc/release.rst`.

| Target | Limit | Release 1.3 (`6100a76`) | Release 1.4 (`6b7477b`) |
| --- | --- | --- | --- |
| Tile sign-off | SIGNOFF PASS | **PASS**, 28 checks | **PASS**, 28 checks, after the record file took the two figures that the shift constraints move |
| Tile setup / hold WNS | >= 0 | +1.5 / +6.2 ps | +1.5 / +6.2 ps |
| Tile die area | <= 4,484 um2 | 4,483.6 um2 | 4,483.6 um2 |
| Top sign-off | SIGNOFF PASS | **PASS**, 30 checks | **FAIL**, 28 checks pass; hold and routing fail |
| Top setup WNS, SS 0.63 V 100 C, 5% OCV, 889 ps | >= 0 | +11.5 ps | +4.8 ps |
| Top hold WNS, FF / TT | >= 0 | +5.7 / +14.1 ps | **-0.6** (5 endpoints) / +4.4 ps |
| Shift mode, `scan_en` setup SS / hold FF, tile and top | >= 0 | not timed | +5,960.9 / +18.0 ps and +5,256.8 / +16.6 ps; ring side held, not timed |
| Top data slew, SS | <= 320 ps | 318.6 ps | 311.6 ps |
| Top port skew / clock-pin slew at TT | <= 44.45 ps / 60 ps | 21.3 ps (SS) / 37.4 ps | 33.8 ps (SS) / 47.1 ps |
| Static IR drop at the top, worst rail | <= 2% | 1.88% (VDD) | 1.95% (VDD) |
| IR drop over both levels, VDD / VSS | <= 3% | 2.01% / 1.58% | 2.07% / 1.53% |
| Routing markers, DRC (sign-off's default windows), LVS | 0, clean | 0, clean | 1 (`dw_data[78]` at a keep-out strip), 0 after the closing stage; clean |
| Top die area | <= 147,830 um2 | 147,825 um2 | 147,825 um2 |
| Hold buffers at the top | <= 1 a flop | 11,065 (1.18 a flop) | 12,169 (1.29 a flop) |
| Register clock skew, SS / FF | <= 60 / 40 ps | 59.2 / 64.1 ps | 131.6 / 92.2 ps |
| E3 to E4, flat timing with all twelve tiles | <= 30 ps | +20.9 ps SS (tile 3), +13.3 ps FF (tile 10) | pass: 24.6 ps SS (tile 3), 20.9 ps FF (tile 2) |
| Flat setup / hold | >= 0 | +11.5 / +4.1 ps | +4.8 / **-0.6** ps |
| Power, sustained workload, TT | -- | 215.1 mW | 215.4 mW |
| Top cell area, tiles excluded | -- | 7,137.2 um2 | 7,284.1 um2 |
| Throughput, sustained workload | >= 90% of 48 MACs a cycle | 92.2% | 92.2% |
| Operand latency, every tile; four-state reset | 4 edges; no unknown | pass; pass | pass; pass |
| Ring unit bench (crossings under resets) | all checks | 41 checks fail on its RTL | pass, three runs |
| SLVT share, tile / top | <= 35% | 3.0% / 3.2% | 3.0% / 3.7% |
| Channels and feeds (floorplan check) | <= 12 um; feeds within 60 um | pass, 16 of 16 | pass, 16 of 16 |
| Scan shift, every chain | all chains shift | tile 4, top 16 + 1 ring: pass | tile 4, top 16 + 1 ring: pass |
| Coverage, lines / branches; mutants | >= 90%; >= 85% / 70% | 99.8% / 99.5%; pass | 99.8% / 99.5%; pass (96.7% / 100%) |
| `make signoff` wall time | about 5 h | 4 h 31 min | 5 h 50 min |

## Status

Release 1.4 is the build of `6b7477b`, one `make signoff` from an empty
build folder (`runs/release_6b7477b.rst`). It repairs three faults of the
ring node's crossings: a `START` taken during a compute reset is now held
until every tile has left reset, `STATUS` can no longer read `BUSY` 0 and
`DONE` 0 at a job's end, and a compute reset no longer clears a `STALLS`
snapshot that the node is sending (`rtl/wge_ring.sv`; review rows N1 to N3,
`tests/ring/`). A ring reset now keeps a start request that the compute side
may still take, so no crossing depends on the clocks' ratio (N5). `scan_en`
is timed in shift mode at both levels (N4). The interface, specification and
integration notes state these behaviours and fifteen corrections. The RTL
changed since its freeze at `77ff3c8` in the feed stage (review row D4) and
now in the ring node.

* **Closed:** the specification, interface and review table; the reference
  model; the RTL at full size; the testbench (nine runs bit for bit, 92.2%
  MAC utilization); the ring unit bench's crossing cases (three runs); the
  tile's sign-off (`SIGNOFF PASS`, 28 checks) with `scan_en` timed in shift
  mode; at the top, setup, slew, port skew, clock-pin slew, IR drop, DRC on
  sign-off's windows, LVS, crossings, constraints, the record of figures, and
  routing once the closing stage has taken out the keep-out strips;
  `scan_en` in shift mode on every `clk` pin; the outline goals of both
  levels; E3 to E4 within 30 ps at every tile; operand latency, four-state
  reset, scan through every chain, SLVT share, floorplan and IR sum in the
  release run; CI (`make ci`: 18 passed, 0 failed in a fresh clone of
  `2e6dabb`, with an empty HOME).
* **Open,** with figures and causes in `signoff/pending` and
  `runs/release_6b7477b.rst`: the top's hold at FF, -0.6 ps on five
  endpoints of the ingest, which fails the top's sign-off and flat timing
  (the cells on these paths are LVT with no slower flavour in the database,
  so the fix needs a resize or a hold buffer and a route); the
  clock-tree check, now worse than in release 1.3 (register skew 131.6 ps at
  SS and 92.2 ps at FF, 12,169 hold buffers, 1.29 a flop), with the latest
  registers on the ingest's gated write subtrees; `scan_en` untimed into the
  `ring_clk` side in shift mode; the release build's 5 h 50 min, over its
  five hours. The top's hand-off views, the integration figures
  (`doc/integration.rst`) and the power split (`doc/power.rst`) are those of
  the release 1.3 build and were not made again. Also open, as before: the
  surviving mutant at the configuration-copy gate of the top and control
  mutant 109 of the tile (`doc/verification.rst`); review rows C7, C8, H1,
  C13 and N6 (`doc/design_review.rst`), N6 being a start request that the
  ring node's power-up state could raise before its reset takes hold, which
  the integration notes answer with a rule on the reset order; the flow's
  `6_final.sdc`, which keeps the port budgets' reference register chosen
  before the clock tree (listed for release 1.2 and not measured again); no
  test patterns, no power at FF or in shift mode, and no check of current
  density.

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

`make top-signoff-close` is the closing stage after a first sign-off of the
top: flavour swaps judged on sign-off's own parasitics, the notch keep-out
strips taken out of the database, then the top's sign-off and checks again.
In the release 1.4 build it found nothing to swap, took out the strips, and
was stopped in the final report; a sign-off of that database read no routing
marker and the same hold misses (`runs/release_6b7477b.rst`).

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
