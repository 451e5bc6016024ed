==============================
Release run of commit b9fc8db
==============================

One ``make signoff`` from a clean clone of commit ``b9fc8db`` with an empty
build folder (``/work/release``, its ``build`` linked to an empty cache
folder), on the 15-core, 47 GiB machine, started 2026-12-24 09:45:13 UTC.
It is the first build through the ECO stage of record ``top_closure_eco``
(hold judged on each net's shorter wire, then a pass of flavour swaps after
the route) and the first with the notch keep-out on every layer from the
floorplan on. The tile is signed off. The top is not: ``slack`` and
``electrical`` are open with small misses, and ``clocks`` fails on the port
skew at SS, which the closure rebuild had passed.

Stages
------

==================================  ===============  =========  ==========
Stage                               Threads          Start      Wall time
==================================  ===============  =========  ==========
latency and four-state reset sims   3                09:45:13   0:00:29
tile flow to its three views        4                09:45:13   0:56:17
tile sign-off                       6 checks         10:41:30   0:10:19
tile scan and SLVT checks           1                10:51:49   0:00:54
top flow to GDS                     8                10:41:30   2:50:22
top ECO (estimate, repair, route,   4, then 12       13:31:52   0:57:24
swaps)
top sign-off                        14 checks        14:29:16   0:22:02
top scan, SLVT, floorplan, clock    1 to 2           14:51:18   0:03:58
flat timing and IR sum              2                14:55:16   0:06:25
whole run                           --               09:45:13   5:16:28
==================================  ===============  =========  ==========

The top's flow took an hour longer than in release 1.0: its global route
with hold repair 66 minutes (11:03 to 12:09) and its detailed route 73
minutes at eight threads. The ECO's detailed route of every net took 43
minutes at twelve threads and ended with 0 violations at its first attempt.

The tile
--------

``SIGNOFF PASS wge_tile: 28 passed``, the record check passing on all 18
figures: the tile build repeats the tile of record at four threads.

The top through its ECO
-----------------------

=====================================  ==============================
Figure                                 This run
=====================================  ==============================
hold buffers after the tree            8,933
hold buffers after global route        11,225 (the log prints 22)
before the ECO, extraction             setup -35.8 ps, hold -37.7 ps
                                       (FF on the shorter wires)
ECO: flavour swaps, then repair        75 swaps; 932 hold buffers;
                                       947 cells legalized, 1,872
                                       nets routed again
after the ECO's route, extraction      setup +19.3 ps, hold -1.23 ps
                                       (2 endpoints), slew 380.0 ps
                                       on 2 pins
flavour pass                           2 slew drivers to SLVT; no
                                       hold or setup swap
=====================================  ==============================

The flavour pass could not close either miss. The two hold paths
(``u_shuffle.dy_word[2]`` into ``g_feed[1].u_feed.op_dy[2]``, -1.23 ps, and
``op_dy[46]``, -0.22 ps) run through LVT cells, the slowest flavour that the
flow loads. The two slew pins (``place9155/A`` 380.0 ps, ``place9175/A``
357.1 ps at SS) are loads of buffers that the ECO's slew repair put in and
judged on the placement estimate; their drivers at SLVT still read over the
limit.

The top's sign-off
------------------

``slack``: setup passes at every corner and mode; hold -1.232 ps at FF in
both modes on 2 of 22,402 endpoints (open in ``signoff/pending``).
``electrical``: the two slew pins at SS and TT (open). ``clocks``: port skew
at SS 50.1 ps against 44.45 ps, 256 of 677 port registers over, with
``u_ingest.x_beat_data[185]`` clocked at 466.3 ps against a mean of
516.4 ps. The closure rebuild passed the same item at 38.4 ps; this run's
floorplan carries the notch keep-out on every layer, and its tree spreads
the port registers wider. The row was not in ``signoff/pending`` at the
time of the run, so the group fails.

The project's own checks
------------------------

=============================  ==================================================
Check                          Result in this run
=============================  ==================================================
operand latency                pass: every word at every tile 4 edges
four-state reset               pass: no control output unknown after reset
tile scan, SLVT                pass: 4 chains; SLVT 3.0% of 20,602 cells
top scan                       pass: 17 chains shift with the database's length
                               and polarity
top SLVT share                 pass: 3.1% of 53,996 cells
top floorplan                  pass: 16 of 16 items, no feed register shared
clock tree (SS / FF)           fail: register skew 153.8 / 127.6 ps (limits 60,
                               40); E3 to E4 -36.9 to +41.0 ps SS, -30.7 to
                               +23.4 ps FF; 12,157 hold buffers, 1.29 a flop
                               (10,584 on D and SE pins, 675 on SI pins, 45
                               on memory inputs, 41 on tile inputs, 426
                               elsewhere, 386 on several classes)
flat timing                    fail: setup +19.3 ps, hold -1.2 ps (the top's
                               miss); E3 to E4 over 30 ps at tiles 4, 5, 8
                               and 9 at SS (+45.7 ps at tile 8) and at tile 8
                               at FF (+30.1 ps)
IR sum of both levels          pass: VDD 2.01% (tile 0.12% + top 1.88%), VSS
                               1.58% (0.15% + 1.43%), limit 3%
=============================  ==================================================

The hold buffers rose from 1.15 a flop in the closure rebuild to 1.29. The
tree's repair put 8,933, the global route's repair 2,292 and the ECO 932.
The global route's log prints ``Inserted 22 hold buffers`` because the
resizer's count restarts with each legalization inside the repair, so the
figures above are counts of the ``hold*`` cells in each stage's database,
taken afterwards on this run's databases, which record ``top_eco_rerun``
was built from. The ECO's own line reads 880. The register skew grew with
the notch keep-out on every layer, which moves the placement around the
notch.

What this run shows: the ECO stage now leaves hold at -1.2 ps (was -14.1 ps)
and slew on two pins, setup passes with +19.3 ps, and the stage runs once
with a route of every net that ends clean. The run took 5 h 16 min (09:45:13 to 15:01:41), more
than the five hours that the release build is allowed, because the top's
global route with hold repair and its detailed route took an hour longer
than in release 1.0.

The layout picture ``doc/images/wge_top_release_1_1.png`` was made with
``scripts/layout_picture.py`` from this run's ``6_final.gds``. Log lines are
in ``runs/release_1_1_excerpt.txt``. After the run, ``make handoff`` and
``make handoff-check`` ran in the same build (about 6 and 1 minutes at four
threads): every view of both levels was written, and the top's models match
its routed database within 1.8 ps at SS and 1.5 ps at FF without derating
(1.9 and 1.6 ps with it, ``dw_valid``), ``port model: PASS``. Not run on this
build: the power split by class and the integration figures; the
integration notes keep release 1.0's figures.
