=============================
Release run of commit 6abb23e
=============================

One ``make signoff`` from a clean clone of commit ``6abb23e`` with an empty
build folder (``/work/release``, its ``build`` linked to an empty cache
folder), on the 15-core, 47 GiB machine, started 2026-12-25 03:25:56 UTC,
with nothing else running beside it until the top's ECO had ended. The one
change from the run of ``3564782`` (record ``release_3564782``) is that the
top's global route stage repairs setup alone
(``flow/wge_top/global_route.tcl``), as the probe of record
``top_grt_hold`` had tried. Both levels read ``SIGNOFF PASS``. The
project's clock-tree and flat-timing checks fail, so the design is not
signed off. The whole run took 4 h 22 min. This run is release 1.2.

Stages
------

==================================  ===============  =========  ==========
Stage                               Threads          Start      Wall time
==================================  ===============  =========  ==========
latency and four-state reset sims   3                03:25:56   0:00:27
tile flow to its three views        4                03:25:56   0:56:38
tile sign-off                       6 checks         04:22:34   0:07:41
tile scan and SLVT checks           1                04:30:15   0:00:29
top flow to GDS                     8                04:22:34   1:46:08
top ECO (estimate, repair, route,   4, then 12       06:08:42   1:10:44
swaps)
top sign-off                        14 checks        07:19:26   0:20:22
top scan, SLVT, floorplan, clock    1 to 2           07:39:48   0:02:50
flat timing and IR sum              2                07:42:38   0:04:54
whole run                           --               03:25:56   4:21:36
==================================  ===============  =========  ==========

The top's global route stage took 7 min 49 s (53 minutes in the run of
``3564782``), its repair printing ``repair_timing -setup_margin 0
-hold_margin -1000``, with no overflow. The detailed route took 1 h 16 min
at eight threads (violations 16,514, 1,808, 1,139, 75, 3, 3, 1, 1, 1, 1,
0). The ECO's repair took 5 minutes and its route 58 minutes at twelve
threads (17,480, 2,303, 1,329, 71, 6, 6, 2, 2, 2, 2, 0). After the ECO
ended, ``make handoff`` and ``make handoff-check`` ran beside the top's
sign-off, and the integration figures and the power split beside the
last checks.

The tile
--------

``SIGNOFF PASS wge_tile: 28 passed``, every figure of its report equal to
that of the run of ``3564782``: setup +1.5 ps at SS, hold +6.2 ps at FF, a
die of 4,483.6 um2.

The top
-------

The ECO stage found the same state as the probe of record
``top_grt_hold`` had found from the same clock-stage database, and made
the same repair:

=====================================  ======================  ======================
Figure                                 run of ``3564782``      this run
=====================================  ======================  ======================
hold buffers after the clock stage     8,933                   8,933
hold buffers after global route        11,225                  8,933
before the ECO, setup SS / hold FF     -35.8 / -37.7 ps        -30.1 / -83.1 ps
hold endpoints found by the ECO        1,211                   1,864
ECO: flavour swaps; nets over 280 ps   75; 53                  69; 47
ECO's estimate after its repair        setup +22.0, hold       setup +18.3, hold
                                       -1.4 then +12.0 ps      -0.9 then +12.0 ps
cells legalized / nets routed again    1,463 / 2,899           3,204 / 5,900
flavour pass after the route           nothing to swap         1 cell, for setup
hold buffers after the ECO             12,633 (1.34 a flop)    12,088 (1.28 a flop)
placed cells at sign-off               54,512                  53,961
=====================================  ======================  ======================

The log prints ``Inserted 1214 hold buffers`` and ``Inserted 11``, but the
resizer's count restarts with each legalization inside the repair, so the
ECO put 3,155 hold buffers (the ``hold*`` cells of the final database less
those of the clock stage).

The top's sign-off
------------------

``SIGNOFF PASS wge_top: 30 passed``, the record check among them, passing
on all 19 figures of ``runs/signoff.csv``. DRC ran on 305 of the top's
1,521 windows, as the command does by default.

=====================================  ======================  ======================
Figure (sign-off report)               run of ``3564782``      this run
=====================================  ======================  ======================
setup at SS                            +9.0 ps                 +3.7 ps
hold at FF / TT                        +2.9 / +11.9 ps         +0.6 / +13.4 ps
worst data slew at SS                  299.7 ps                303.1 ps
port skew SS / TT / FF                 25.0 / 25.0 / 27.4 ps   24.7 / 20.0 / 18.7 ps
clock-pin slew                         37.0 ps                 36.3 ps
register clock skew (sign-off)         135.6 ps                129.8 ps
static drop VDD / VSS                  1.88% / 1.43%           1.88% / 1.43%
power at TT                            215.5 mW                215.5 mW
cell area, tiles excluded              7,267.3 um2             7,226.6 um2
wire                                   713,455 um              716,687 um
=====================================  ======================  ======================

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
top SLVT share                 pass: 3.1% of 53,961 cells
top floorplan                  pass: 16 of 16 items
clock tree (SS / FF)           fail: register skew 129.9 / 106.3 ps (limits 60,
                               40); E3 to E4 -33.6 to +41.2 ps SS, -26.7 to
                               +23.4 ps FF; 12,088 hold buffers, 1.28 a flop
                               (689 on SI pins, 10,507 on D and SE pins)
flat timing                    fail: setup +3.7 ps and hold +0.6 ps pass; E3 to
                               E4 over 30 ps at tiles 1, 4, 5, 8 and 9 at SS
                               (+46.1 ps at tile 8) and at tile 8 at FF
                               (+30.2 ps)
IR sum of both levels          pass: VDD 2.01% (tile 0.12% + top 1.88%), VSS
                               1.58% (0.15% + 1.43%), limit 3%
=============================  ==================================================

Before and after, by class
--------------------------

=============================  ==============================  ==============================
Class                          run of ``3564782``              this run
=============================  ==============================  ==============================
tree: register skew SS / FF    135.7 / 108.8 ps                129.9 / 106.3 ps
tree: hold buffers             12,633, 1.34 a flop             12,088, 1.28 a flop
tree: port skew SS / TT / FF   25.0 / 25.0 / 27.4 ps           24.7 / 20.0 / 18.7 ps
feeds (floorplan check)        16 of 16                        16 of 16
setup at SS                    +9.0 ps                         +3.7 ps
hold at FF / TT                +2.9 / +11.9 ps                 +0.6 / +13.4 ps
slew at SS                     299.7 ps                        303.1 ps
flat: E3 to E4 at SS           +45.3 ps at tile 8, 5 tiles     +46.1 ps at tile 8, 5 tiles
                               over 30 ps                      over 30 ps
flat: E3 to E4 at FF           +30.0 ps at tile 8, within      +30.2 ps at tile 8, over
top sign-off                   PASS, 30 checks                 PASS, 30 checks
wall time                      5:41:47                         4:21:36
=============================  ==============================  ==============================

The run is 1 h 20 min shorter than that of ``3564782``, which had a probe
beside it, and 55 minutes shorter than that of ``b9fc8db`` (record
``release_1_1``, 5 h 16 min), which had not. The saving is the global
route's hold repair, and the top has 545 fewer hold buffers. The ECO then works from a worse start
(-83.1 ps of hold at FF, 1,864 endpoints) and ends with less margin:
setup +3.7 ps and hold +0.6 ps against +9.0 and +2.9.

Not done or failed
------------------

* The clock-tree and flat-timing checks fail (``signoff/pending``), each
  after three attempts. At FF, tile 8's E3 to E4 is now 0.2 ps over the
  30 ps limit, where the run of ``3564782`` had it at the limit.
* The hold buffers stay over one a flop: the clock stage alone puts 8,933
  (0.95 a flop) on placement estimates.

The picture ``doc/images/wge_top_release_6abb23e.png`` was made with
``scripts/layout_picture.py`` from this run's ``6_final.gds``. Log lines are
in ``runs/release_6abb23e_excerpt.txt``; the stage times, as the Makefile
wrote them, are in ``runs/release_6abb23e_times.txt``.
