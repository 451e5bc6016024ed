=============================
Release run of commit 3564782
=============================

One ``make signoff`` from a clean clone of commit ``3564782`` with an empty
build folder (``/work/release``, its ``build`` linked to an empty cache
folder), on the 15-core, 47 GiB machine, started 2026-12-24 21:20:19 UTC.
It is the first full build with the ECO stage of record ``top_eco_rerun``
(commit ``f9c5b06``). Both levels read ``SIGNOFF PASS``. The project's
clock-tree and flat-timing checks fail, as on that record, so the design is
not signed off. This run is release 1.1.

Stages
------

==================================  ===============  =========  ==========
Stage                               Threads          Start      Wall time
==================================  ===============  =========  ==========
latency and four-state reset sims   3                21:20:19   0:00:28
tile flow to its three views        4                21:20:19   0:58:37
tile sign-off                       6 checks         22:18:56   0:10:08
tile scan and SLVT checks           1                22:29:04   0:00:34
top flow to GDS                     8                22:18:56   2:57:22
top ECO (estimate, repair, route,   4, then 12       01:16:18   1:14:59
swaps)
top sign-off                        14 checks        02:31:17   0:21:38
top scan, SLVT, floorplan, clock    1 to 2           02:52:55      0:03:38
flat timing and IR sum              2                02:56:33      0:05:33
whole run                           --               21:20:19   5:41:47
==================================  ===============  =========  ==========

The top's global route took 53 minutes, 45 of them in its hold repair, and
its detailed route 1 h 36 min at eight threads, 19 minutes more than in the
run of ``b9fc8db``. From 22:05 to 23:55 the probe of record
``top_grt_hold`` ran beside this run in another build folder, at six
threads and low priority, its own detailed route among them; the detailed
route of this run used 25% more processor time than the same route in the
run of ``b9fc8db``, so the contention, not the design, took the extra time.
The ECO's route took 62 minutes at twelve threads. After the ECO stage ended,
``make handoff`` (four threads) and the integration figures (two threads)
ran beside the top's sign-off.

The tile
--------

``SIGNOFF PASS wge_tile: 28 passed``, every figure of its report equal to
that of the run of ``b9fc8db``: setup +1.5 ps at SS, hold +6.2 ps at FF, a
die of 4,483.6 um2.

The top
-------

The top's flow repeated the run of ``b9fc8db`` (record ``release_1_1``)
step for step. The global route's repair printed the same ``Inserted 22 hold
buffers``, and the detailed route gave the same violation count at every
iteration (16,714, 2,098, 1,182, 35, 9, 9, 1, 1, 1, 1, 0). The ECO stage
then repeated record ``top_eco_rerun``, which had run the same stage on that
run's routed database: its log lines, the counts of its route's violations
at every iteration and the flavour pass (nothing swapped) are the same.

=====================================  ==============================
Figure                                 This run
=====================================  ==============================
hold buffers after the clock stage     8,933
hold buffers after global route        11,225 (the log prints 22)
before the ECO, extraction             setup -35.8 ps SS, hold
                                       -37.7 ps FF on the shorter
                                       wires
ECO: flavour swaps, pads, slew         75 swaps; 1 pad in front of
buffers                                each beat gate; 53 nets over
                                       280 ps buffered
ECO: hold repair on the shorter        1,346 and 10 in the log, 1,408
wires, then on the routed wires        counted; 1,463 cells
                                       legalized, 2,899 nets routed
                                       again
ECO's route                            0 violations at its first
                                       attempt
flavour pass after the route           nothing to swap
=====================================  ==============================

The top's sign-off
------------------

``SIGNOFF PASS wge_top: 30 passed``, the record check among them, passing
on all 19 figures of ``runs/signoff.csv`` that record ``top_eco_rerun``
wrote. Every figure of the report equals that record's: setup +9.0 ps at SS,
hold +2.9 ps at FF and +11.9 ps at TT, worst data slew 299.7 ps at SS, port
skew 25.0 ps at SS and TT and 27.4 ps at FF, clock-pin slew 37.0 ps, static
drop 1.88% on ``VDD`` and 1.43% on ``VSS``, 215.5 mW at TT, 7,267.3 um2 of
cells and 713,455 um of wire. DRC ran on 305 of the top's 1,521 windows, as
the command does by default.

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
top SLVT share                 pass: 3.1% of 54,512 cells
top floorplan                  pass: 16 of 16 items
clock tree (SS / FF)           fail: register skew 135.7 / 108.8 ps (limits 60,
                               40); E3 to E4 -34.0 to +41.0 ps SS, -28.4 to
                               +23.7 ps FF; 12,633 hold buffers, 1.34 a flop
                               (679 on SI pins, 11,057 on D and SE pins)
flat timing                    fail: setup +9.0 ps and hold +2.9 ps pass; E3 to
                               E4 over 30 ps at tiles 1, 4, 5, 8 and 9 at SS
                               (+45.3 ps at tile 8), within 30 ps at FF
IR sum of both levels          pass: VDD 2.01% (tile 0.12% + top 1.88%), VSS
                               1.58% (0.15% + 1.43%), limit 3%
=============================  ==================================================


Before and after, by class
--------------------------

The run of ``b9fc8db`` (record ``release_1_1``) is the last full build
before this one.

=============================  ==============================  ==============================
Class                          run of ``b9fc8db``              this run
=============================  ==============================  ==============================
tree: register skew SS / FF    153.8 / 127.6 ps                135.7 / 108.8 ps
tree: hold buffers             12,157, 1.29 a flop             12,633, 1.34 a flop
tree: port skew SS / TT / FF   50.1 / 39.3 / 32.9 ps           25.0 / 25.0 / 27.4 ps
feeds (floorplan check)        16 of 16                        16 of 16
setup at SS                    +19.3 ps                        +9.0 ps
hold at FF / TT                -1.2 ps, 2 endpoints / +10.2    +2.9 / +11.9 ps
slew at SS                     380.0 ps, 2 pins over 320       299.7 ps
flat: E3 to E4 at SS           +45.7 ps at tile 8, 4 tiles     +45.3 ps at tile 8, 5 tiles
                               over 30 ps                      over 30 ps
flat: E3 to E4 at FF           +30.1 ps at tile 8              +30.0 ps at tile 8, within
top sign-off                   FAIL, 26 checks pass            PASS, 30 checks
wall time                      5 h 16 min                      5:41:47
=============================  ==============================  ==============================

Not done or failed
------------------

* The clock-tree and flat-timing checks fail (``signoff/pending``), each
  after three attempts. The probe of record ``top_grt_hold`` is the next
  attempt on the hold buffers.
* The run took 5 h 42 min, more than the five hours that the release build is
  allowed. Without the probe beside it the detailed route would have taken
  about 77 minutes, and the run about 5 h 23 min.
* The power split by class (``scripts/power_report.py``) was not run on this
  build. Its figures in the power document are those of record
  ``top_eco_rerun``, whose sign-off figures this run repeats.

The picture ``doc/images/wge_top_release_3564782.png`` was made with
``scripts/layout_picture.py`` from this run's ``6_final.gds``. Log lines are
in ``runs/release_3564782_excerpt.txt``.
