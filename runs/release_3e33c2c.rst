=============================
Release run of commit 3e33c2c
=============================

The top level laid out again on the ring node of ``af6160e``, whose start
request is raised only behind a held ``START``, is cleared in a ring reset
while the compute side is not ready, and keeps the ``START`` pending through
a ring reset (review rows N6 to N8). The run used a clean clone
(``/work/release``) on the 15-core, 47 GiB machine, with its ``build``
linked to an empty cache folder into which the tile's flow results of the
release 1.4 build were linked. The tile's RTL, constraints and flow files
are the same at ``6b7477b`` and here, so the tile was not laid out again;
its sign-off and checks were run again in this build. The stages were
started by hand as ``make signoff`` orders them, beginning 2026-12-26
12:44:20 UTC. The top's flow ran from the files of ``f7661db``. Before
its ECO began, the clone was moved on to ``3e33c2c``, whose changes the ECO
reads (the gate balance of ``flow/eco_leaf_balance.tcl``, the global route's
congestion setting in ``flow/eco.tcl``, the keep-out strips taken out in the
touch-up); the other changes between the two commits are tests, documents
and a comment in ``rtl/wge_ring.sv``, which no stage of the flow had read.
This run is release 1.5.

The tile reads ``SIGNOFF PASS`` with 28 checks. The top's first sign-off
found every timing item met and failed only on the two pending rows of the
release 1.4 hold misses, which nothing failed under any more, and on the
levels check, which saw the comment change in ``rtl/wge_ring.sv`` after the
tile's sign-off. With the rows taken out and the tile signed off again, the
second sign-off of the same database read ``SIGNOFF PASS wge_top: 30
passed``. The clock-tree check
and flat timing fail, on register skew and on E3 to E4 at one tile.

Stages
------

==================================  ===============  =========  ==========
Stage                               Threads          Start      Wall time
==================================  ===============  =========  ==========
tile sign-off (first)               3 checks         12:44:20   0:19:04
latency and four-state reset sims   1                13:10      0:01
top flow to the clock tree          12               12:44:20   0:22:25
top global and detailed route,      12               13:10      1:41
final report and GDS
top ECO (estimate, clock, repair,   4, then 12       14:51:27   1:33:22
route, swaps, strips)
top sign-off (first)                14 checks        16:24:49   0:24:41
top scan, SLVT, floorplan, clock    1 to 2           16:49:30   0:04:30
flat timing and IR sum              1                16:54:00   0:06:03
hand-off views and their check      4                17:00:03   0:05:53
integration figures                 4                17:05:56   0:01:53
tile sign-off (again)               4 checks         17:00:03   0:12:56
power split                         4                17:12:59   0:31:03
top sign-off (second)               10 checks        17:13      0:33
==================================  ===============  =========  ==========

The top's flow paused for four minutes after the clock tree. The detailed
route took 1 h 15 min at twelve threads (1 h 58 min at eight in the run of
``6b7477b``). From the start to the end of the first top sign-off the run
took 4 h 05 min, the tile's flow left out. Dry runs of the ECO on the release
1.4 database, the tests of the ring node and CI in a fresh clone of
``3e33c2c`` ran beside it.

The top's flow
--------------

The clock stage put 8,008 hold buffers (9,102 in the run of ``6b7477b``)
and read, on its placement estimate, register skew 75.8 ps at SS and
47.5 ps at FF (``make check-clock-tree-cts``). The global route ended
without overflow and with setup repaired to +0.04 ps. The detailed route
came down to no violation in its seventh iteration (16,670, 1,861, 1,282,
50, 32, 26, 0).

The ECO
-------

The release 1.4 top failed hold at FF on registers behind the X and dY
write gates of the ingest, whose whole groups had come out of the route up
to 75 ps after the median of the register leaves at SS. The clock stage
pads every group at its head on the placement estimate at FF, and the ECO's
leaf balance moved leaves only inside a group. The ECO now also moves each
clock gate's pad chain (``clock_pad_*``) toward the median of all leaves
when the group is off by more than half the skew limits, keeps the first
pad, leaves the groups that capture from input ports and the gates padded
on purpose alone, and lets a leaf without pads take pads when it is early
(the lone far registers). Judged first by dry runs on the routed release
1.4 database at ``make top-eco`` settings with ``ECO_DRY_RUN=1``:

=====================================  ======================  ======================
Figure (ECO's view, dry run)           gate floor 0.5          gate floor 0.25
=====================================  ======================  ======================
gates / leaves changed                 20 / 7                  71 / 7
register spread, SS / FF               131.6 / 92.2 ps before  131.6 / 92.2 ps before
                                       79.1 / 63.9 ps after    72.1 / 61.7 ps after
hold buffers added by the repair       108                     1,361
=====================================  ======================  ======================

The floor of 0.5 went in. Both dry runs stopped the global route of the
touched nets with GRT-0116 in the crowded area round the ``x_data`` pins,
as did a third without the gate balance (1,058 overflows), since that
database had already taken release 1.4's ECO; the ECO's global route now
passes congestion on to the detailed route, which routes every net again.

=====================================  ======================  ======================
Figure (ECO's view)                    run of ``6b7477b``      this run
=====================================  ======================  ======================
flavour swaps before the repair        251                     89
register spread before, SS / FF        131.0 / 104.4 ps        110.6 / 79.1 ps
gates / leaves changed                 -- / 75                 22 / 72
pads out / in                          116 / 23                135 / 33
tiles changed                          10                      10
register spread after the edits        125.3 / 82.9 ps         74.0 / 57.2 ps
hold endpoints found                   1,688                   1,509
hold buffers after the ECO             12,169 (1.29 a flop)    9,605 (1.02 a flop)
cells legalized / nets routed again    3,140 / 6,286           1,649 / 3,520
flavour pass after the route           1 cell, for setup       9 cells, for setup
=====================================  ======================  ======================

The ECO's route ended with no violation (17,599, 2,164, 1,285, 60, 16, 13,
13, 0). The touch-up read setup -9.6 ps at SS on three ``dy_write_data``
paths, whose capture registers the gate balance had moved earlier, and
hold +9.85 ps at FF on the flow's extraction; nine flavour swaps brought
setup to +3.85 ps. It then took 1,320 keep-out strips out of the database.

The top's sign-off
------------------

The first run (16:24:49 to 16:49:30) read every timing item met:
``SIGNOFF FAIL wge_top (not signed off): 28 passed; failed: slack,
levels``. The slack check failed only on the two pending rows of release
1.4's hold misses (``nothing fails under the pending row``), which were
taken out while the run started, too late for it; the levels check read
``build/signoff/wge_tile/report.json says PASS, but changed since:
rtl/wge_ring.sv``, the comment change that the clone took after the tile's
sign-off. The tile was signed off again (17:00:03 to 17:12:59, ``SIGNOFF PASS
wge_tile: 28 passed``) and the top a second
time on the same database (``--out build/signoff/wge_top.final``):
``SIGNOFF PASS wge_top: 30 passed; not applicable: frozen, antenna,
rebuilt, faults`` (17:13 to 17:46:07, ten threads), with the same figures. The record check passed on all 19 figures in both runs.

=====================================  ======================  ======================
Figure (sign-off report)               run of ``6b7477b``      this run
=====================================  ======================  ======================
setup at SS                            +4.8 ps                 +3.8 ps
hold at FF / TT                        -0.6 / +4.4 ps          +9.2 / +12.4 ps
``scan_en`` in shift, setup SS /       +5,256.8 / +16.6 ps     +5,163.8 / +39.7 ps
hold FF (9,310 endpoints)
worst data slew at SS                  311.6 ps                278.2 ps
port skew SS / TT / FF                 33.8 / 33.4 / 32.6 ps   25.6 / 21.9 / 20.7 ps
clock-pin slew                         47.1 ps                 45.2 ps
register clock skew (sign-off)         131.6 ps                68.4 ps
static drop VDD / VSS                  1.95% / 1.38%           1.90% / 1.39%
routing markers                        1                       0
power at TT                            215.4 mW                214.2 mW
cell area, tiles excluded              7,284.1 um2             7,140.6 um2
wire                                   719,064 um              725,369 um
=====================================  ======================  ======================

The project's own checks
------------------------

=============================  ==================================================
Check                          Result in this run
=============================  ==================================================
operand latency                pass: 4 edges at every tile
four-state reset               pass: no control output unknown after reset, and
                               the five ring requests after it answered
tile scan, SLVT                pass: 4 chains; 3.0% of 20,602 cells
top scan                       pass: 17 chains shift with the database's length
                               and polarity
top SLVT share                 pass: 3.5% of 51,667 cells
top floorplan                  pass: 16 of 16
clock tree (SS / FF)           fail: register skew 68.4 / 53.6 ps (limits 60 /
                               40), the latest registers those of one leaf of
                               ``u_shuffle.g_word[9]``; E3 to E4 -9.2..+27.1 ps
                               SS and -0.2..+23.5 ps FF pass; 9,605 hold
                               buffers, 1.02 a flop (limit 1.0)
flat timing                    fail: E3 to E4 at tile 2 reads 39.2 ps at FF
                               (limit 30), its hold slack 72.8 ps; setup +3.8 ps
                               at SS, hold +5.7 ps at FF; every other tile
                               within 27 ps
IR sum of both levels          pass: VDD 2.03% (tile 0.12% + top 1.90%), VSS
                               1.54% (0.15% + 1.39%), limit 3%
ring unit bench (CI)           pass, four runs
=============================  ==================================================

Against release 1.3 (59.2 / 64.1 ps, 1.18 a flop), the clock tree is better
at FF and in hold buffers and worse at SS. The ECO's tile lead took two of
tile 2's three pads out and foresaw 33.6 ps at it; the first pad stays, so
the lead could not come further. The clock-tree check, which takes E3 as
the mean of the pair's feed registers, reads +23.5 ps there.

Hand-off, integration figures and power
---------------------------------------

``make handoff-top`` and ``make handoff-check`` ran in this build from
17:00 to 17:06, at ``d5f7a4a``, which differs from ``3e33c2c`` only in
``signoff/pending``: ``port model: PASS``, every arc of the top's SS and FF
models within 2.3 ps of the routed database at SS and 1.9 ps at FF without
derating, 2.5 and 2.0 ps with it (``dw_valid``, clock to output). The tile's
views are those of the release 1.4 build, whose layout this is.
``scripts/integration_figures.py`` ran on the release top with the first
sign-off's SPEF files (17:06 to 17:08), and the integration notes carry its
figures. The power split (``scripts/power_report.py``, 17:12 to 17:44,
four threads) ran on the release top with the first sign-off's SPEF files
and on the tile with those of its second sign-off, and the power document
carries it: 157.45 mW at TT for the top with the tiles and the memory
estimate, 9,605 hold buffers drawing 0.26 mW.

Not done or failed
------------------

* The clock-tree check fails: register skew 68.4 ps at SS and 53.6 ps at
  FF, 1.02 hold buffers a flop. The SS figure is worse than release 1.3's.
* Flat timing fails on E3 to E4 at tile 2 at FF (39.2 ps against 30 ps).
* ``scan_en`` is untimed into the ``ring_clk`` side in shift mode
  (``signoff/pending``, project row ``scan_en_ring``).
* The tile was not laid out again; its layout is that of the release 1.4
  build, and this is not one ``make signoff`` from an empty build folder.
* A stage that puts hold buffers on the routed top and routes only the
  changed nets (ECO_ROUTE=touched) was tried on the release 1.4 database:
  44 buffers closed the misses on the placement estimate, but the router
  left 520 markers on the changed nets after one iteration of 40 minutes.
  It is not kept; this run needed no such stage.

The picture ``doc/images/wge_top_release_3e33c2c.png`` was made with
``scripts/layout_picture.py`` from this run's ``6_final.gds``. Log lines are
in ``runs/release_3e33c2c_excerpt.txt``; the stage times are in
``runs/release_3e33c2c_times.txt``.
