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

![Top level of the release 1.5 run, with the twelve routed tiles](doc/images/wge_top_release_3e33c2c.png)

The figures below come from the release builds. Release 1.5 (tag `v1.5`)
is the build of commit `3e33c2c` on 2026-12-26 (`runs/release_3e33c2c.rst`):
the top laid out again from an empty top folder, its flow on the files of
`f7661db` and its ECO on those of `3e33c2c`, with the tile's layout of the
release 1.4 build, whose RTL and flow files are unchanged, and its sign-off
run again. Release 1.4 (tag `v1.4`) is the `make signoff` of `6b7477b`
(`runs/release_6b7477b.rst`), release 1.3 (tag `v1.3`) that of `6100a76`
(`runs/release_6100a76.rst`). In release 1.5 **both levels read `SIGNOFF
PASS`**; the clock-tree check and flat timing, two of the project's own
checks, fail, so the design is **not signed off** as a whole. Every open
item stands in `signoff/pending` with its figures. The notes of every
release and the history are in `doc/release.rst`.

| Target | Limit | Release 1.3 (`6100a76`) | Release 1.4 (`6b7477b`) | Release 1.5 (`3e33c2c`) |
| --- | --- | --- | --- | --- |
| Tile sign-off | SIGNOFF PASS | **PASS**, 28 checks | **PASS**, 28 checks | **PASS**, 28 checks (layout of release 1.4) |
| Tile setup / hold WNS | >= 0 | +1.5 / +6.2 ps | +1.5 / +6.2 ps | +1.5 / +6.2 ps |
| Tile die area | <= 4,484 um2 | 4,483.6 um2 | 4,483.6 um2 | 4,483.6 um2 |
| Top sign-off | SIGNOFF PASS | **PASS**, 30 checks | **FAIL**, 28 checks pass; hold and routing fail | **PASS**, 30 checks |
| Top setup WNS, SS 0.63 V 100 C, 5% OCV, 889 ps | >= 0 | +11.5 ps | +4.8 ps | +3.8 ps |
| Top hold WNS, FF / TT | >= 0 | +5.7 / +14.1 ps | **-0.6** (5 endpoints) / +4.4 ps | +9.2 / +12.4 ps |
| Shift mode, `scan_en` setup SS / hold FF, tile and top | >= 0 | not timed | +5,960.9 / +18.0 ps and +5,256.8 / +16.6 ps | +5,960.9 / +18.0 ps and +5,163.8 / +39.7 ps; ring side held, not timed |
| Top data slew, SS | <= 320 ps | 318.6 ps | 311.6 ps | 278.2 ps |
| Top port skew / clock-pin slew at TT | <= 44.45 ps / 60 ps | 21.3 ps (SS) / 37.4 ps | 33.8 ps (SS) / 47.1 ps | 25.6 ps (SS) / 45.2 ps |
| Static IR drop at the top, worst rail | <= 2% | 1.88% (VDD) | 1.95% (VDD) | 1.90% (VDD) |
| IR drop over both levels, VDD / VSS | <= 3% | 2.01% / 1.58% | 2.07% / 1.53% | 2.03% / 1.54% |
| Routing markers, DRC (sign-off's default windows), LVS | 0, clean | 0, clean | 1 (`dw_data[78]` at a keep-out strip); clean | 0, clean |
| Top die area | <= 147,830 um2 | 147,825 um2 | 147,825 um2 | 147,825 um2 |
| Hold buffers at the top | <= 1 a flop | 11,065 (1.18 a flop) | 12,169 (1.29 a flop) | **9,605 (1.02 a flop)** |
| Register clock skew, SS / FF | <= 60 / 40 ps | 59.2 / **64.1** ps | **131.6 / 92.2** ps | **68.4 / 53.6** ps |
| E3 to E4, flat timing with all twelve tiles | <= 30 ps | +20.9 ps SS (tile 3), +13.3 ps FF (tile 10) | 24.6 ps SS (tile 3), 20.9 ps FF (tile 2) | 26.4 ps SS (tile 2), **39.2 ps FF (tile 2)** |
| Flat setup / hold | >= 0 | +11.5 / +4.1 ps | +4.8 / **-0.6** ps | +3.8 / +5.7 ps |
| Power, sustained workload, TT | -- | 215.1 mW | 215.4 mW | 214.2 mW |
| Top cell area, tiles excluded | -- | 7,137.2 um2 | 7,284.1 um2 | 7,140.6 um2 |
| Throughput, sustained workload | >= 90% of 48 MACs a cycle | 92.2% | 92.2% | 92.2% |
| Operand latency, every tile; four-state reset | 4 edges; no unknown | pass; pass | pass; pass | pass; pass, with a job started through the ring after reset |
| Ring unit bench (crossings under resets) | all checks | 41 checks fail on its RTL | fails on its RTL (`+late_open` and the ring reset sweep at `clk` 7.4 ns) | pass, four runs |
| SLVT share, tile / top | <= 35% | 3.0% / 3.2% | 3.0% / 3.7% | 3.0% / 3.5% |
| Channels and feeds (floorplan check) | <= 12 um; feeds within 60 um | pass, 16 of 16 | pass, 16 of 16 | pass, 16 of 16 |
| Scan shift, every chain | all chains shift | tile 4, top 16 + 1 ring: pass | tile 4, top 16 + 1 ring: pass | tile 4, top 16 + 1 ring: pass |
| Coverage, lines / branches; mutants | >= 90%; >= 85% / 70% | 99.8% / 99.5%; pass | 99.8% / 99.5%; pass (96.7% / 100%) | 99.8% / 99.2%; pass (96.7% / 100%) |
| Build wall time | about 5 h | 4 h 31 min | 5 h 50 min | 4 h 05 min for the top to its first sign-off (the tile's 1 h 10 min flow not run) |

## Status

Release 1.5 mends three faults that release 1.4's repair of the ring node
brought (`rtl/wge_ring.sv`; review rows N6 to N8, `tests/ring/`,
`scripts/check_reset_x.py`). A start request is raised only while a `START`
to this node is held, so a power-up state with `ring_clk` starting after
`rst_n` no longer starts a job from a single flop, and the integration
notes' rule on the order of the resets is gone. A ring reset clears a start
request that the compute side is not ready to take, so the request is no
longer unknown after reset in a four-state simulation and a `START` after
both resets is answered. A ring reset keeps a `START` pending while its
request or acknowledge is up, so `STATUS` reads `BUSY` from the `START` on
at any clock ratio. The top's ECO now balances whole clock-gate groups on
the routed parasitics, which brought the ingest's write groups back and
closed the top's hold at FF. The top's detailed route runs on twelve
threads.

* **Closed:** the specification, interface and review table; the reference
  model; the RTL at full size; the testbench (nine runs bit for bit, 92.2%
  MAC utilization); the ring unit bench's four runs; the four-state check
  with a job started through the ring; the tile's sign-off (`SIGNOFF PASS`,
  28 checks); the top's sign-off (`SIGNOFF PASS`, 30 checks), with setup
  and hold in both modes at SS, TT and FF, slew, port skew, clock-pin slew, IR drop, DRC
  on sign-off's windows, LVS, crossings, constraints, routing and the record
  of figures; `scan_en` in shift mode on every `clk` pin; operand latency,
  four-state reset, scan through every chain, SLVT share, floorplan and IR
  sum in the release run; CI (`make ci`: 18 passed, 0 failed in fresh
  clones of `3e33c2c` and `125873c`, with an empty HOME).
* **Since release 1.5, not yet released:** the top's ECO trims every
  clock leaf planned after the latest leaf without pads and may take a
  tile's whole lead chain out, with its `op_load` figure read as flat timing
  reads it (`87e3a04`). Run on the top flow's database of the release 1.5
  build (`runs/top_eco_late_edge.rst`, sign-off's parasitics, slack,
  clocks and routing only), it gave register skew 57.0 ps at SS and
  49.0 ps at FF with 9,615 hold buffers (1.02 a flop), flat timing passing
  (E3 to E4 at most 28.6 ps, tile 2 at FF), setup +4.7 ps and hold
  +8.0 ps. No release build of this commit is recorded here.
* **Open,** with figures and causes in `signoff/pending` and
  `runs/release_3e33c2c.rst`: the clock-tree check (register skew 68.4 ps
  at SS and 53.6 ps at FF, 1.02 hold buffers a flop; better than release
  1.3 at FF and in hold buffers, worse at SS, where release 1.3 read
  59.2 ps); flat timing, on E3 to E4 at tile 2 at FF (39.2 ps against
  30 ps, with 72.8 ps of hold slack on those paths); `scan_en` untimed
  into the `ring_clk` side in shift mode. After a ring reset, `BUSY` can
  read 1 up to four `clk` periods before the job has started, which the
  integration notes (Software) answer for `clk` slower than 889 ps. A
  power-up state whose held packet register holds a valid `START` to the
  node (about 18 flop bits) still raises a start request before the ring
  reset takes hold (review row N6). The four-state check simulates the RTL,
  not the synthesized netlist. The release 1.5 build is not one
  `make signoff` from an empty build folder: the tile keeps the layout of
  the release 1.4 build, and the top's stages were started one by one in
  `make signoff`'s order. Also open, as before: the surviving mutant
  at the configuration-copy gate of the top and control mutant 109 of the
  tile (`doc/verification.rst`); review rows C7, C8, H1 and C13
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
