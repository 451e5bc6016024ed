=============================
Release run of commit 6b7477b
=============================

One ``make signoff`` from a clean clone with an empty build folder
(``/work/release``, its ``build`` linked to an empty cache folder), on the
15-core, 47 GiB machine, started 2026-12-26 04:21:53 UTC at commit
``a08f439``. At 05:00:55, before the top's flow began, the clone was moved on
to ``6b7477b``. The two commits differ in documents, a comment in the top's
clock script and the top's shift constraints, which only sign-off reads, and
no stage had read any of them by then. Every stage of the run therefore read
the files of ``6b7477b``. The changes from the run of ``6100a76`` (record
``release_6100a76``) are the ring node's crossings (``rtl/wge_ring.sv``) and
the shift constraints of both levels, in which ``scan_en`` is no longer held
by case analysis. This run is release 1.4.

The tile reads ``SIGNOFF PASS`` once the record file holds the two
figures that the new shift constraints move. The top reads ``SIGNOFF FAIL``
on hold at FF (-0.6 ps on five endpoints) and on one routing marker, which
the closing stage then removed, and the clock-tree and flat-timing checks
fail. So this release is not signed off at
the top level, unlike release 1.3. The whole run took 5 h 50 min.

Stages
------

==================================  ===============  =========  ==========
Stage                               Threads          Start      Wall time
==================================  ===============  =========  ==========
latency and four-state reset sims   3                04:21:53   0:00:35
tile flow to its three views        4                04:21:53   1:10:30
tile sign-off                       6 checks         05:32:23   0:11:51
tile scan and SLVT checks           1                05:44:14   0:01:00
top flow to GDS                     8                05:32:23   2:44:54
top ECO (estimate, clock, repair,   4, then 12       08:17:17   1:22:11
route, swaps)
top sign-off                        14 checks        09:39:28   0:23:20
top scan, SLVT, floorplan, clock    1 to 2           10:02:48   0:03:33
flat timing and IR sum              2                10:06:21   0:05:51
whole run                           --               04:21:53   5:50:19
==================================  ===============  =========  ==========

Other work ran beside the build: CI in a fresh clone of ``8e5e987`` (about
04:32 to 04:57), the renewal of the tile's record figures and a second tile
sign-off (05:45 to 06:13, six threads), the tile's hand-off views, and
early sign-off runs on the placed tile and top. The tile flow took 18
minutes longer than in the run of ``6100a76`` while CI ran beside it, and
the top's detailed route 41 minutes longer (below). The run is over the
five hours of the release build.

The tile
--------

The tile's netlist, layout and figures equal those of the run of
``6100a76``, since its RTL and flow did not change. Its sign-off failed on
the record check alone (27 passed): with ``scan_en`` timed in shift mode
the constraints hold one exception fewer, and sign-off times 17,590
endpoints where the record gave 14,074. ``signoff run
signoff/wge_tile.toml --record`` on the same build wrote the two figures
(``SIGNOFF PASS``, 27 passed, record not compared), and a further run with
the renewed file read ``SIGNOFF PASS wge_tile: 28 passed``. In shift mode
the paths from ``scan_en`` reach 3,516 endpoints, with setup +5,960.9 ps at
SS and hold +18.0 ps at FF. Setup +1.5 ps at SS and hold +6.2 ps at FF are
those of functional mode, as before.

The top's flow
--------------

The new ring logic (nine flops) moved the top's placement. The clock
stage put 9,102 hold buffers where it had put 8,933. The global route took
14 min 2 s (7 min 52 s before), and the detailed route 1 h 58 min at eight
threads, where it had taken 1 h 17 min: it came down to one violation by
its eighth iteration (16,262, 1,930, 1,196, 50, 5, 2, 2, 1) and kept it to
its last, a metal spacing on M4 between ``dw_data[78]`` and the notch's
keep-out at (192.13, 218.59) um. The ECO routes every net again.

The ECO
-------

=====================================  ======================  ======================
Figure (ECO's view)                    run of ``6100a76``      this run
=====================================  ======================  ======================
flavour swaps before the repair        69                      251
register spread before, SS / FF        150.6 / 124.2 ps        131.0 / 104.4 ps
leaves changed (pads out / in)         116 (206 / 13)          75 (116 / 23)
tiles changed                          8                       10
register spread after the edits        64.2 / 74.4 ps          125.3 / 82.9 ps
hold endpoints found                   1,813                   1,688
hold buffers after the ECO             11,065 (1.18 a flop)    12,169 (1.29 a flop)
cells legalized / nets routed again    2,194 / 4,581           3,140 / 6,286
flavour pass after the route           nothing to swap         1 cell, for setup
placed cells at sign-off               52,734                  54,455
=====================================  ======================  ======================

The ECO's route ended as the flow's had, with the same marker twice on
``dw_data[78]`` (17,582, 2,099, 1,287, 28, 8, 8, then 2 to its last
iteration). This time the leaf balance left the latest registers where they
were: the gated X and dY write registers of the ingest, behind
``u_ingest.u_x_write_gate`` and ``u_ingest.u_dy_write_gate``, whose
subtrees the clock stage built late on this placement (up to 561.8 ps at SS
against a mean of 486.4 ps).

The top's sign-off
------------------

``SIGNOFF FAIL wge_top: 28 passed; failed: routing, slack``. The record
check passed on all 19 figures, because the top's two figures that moved
with the shift constraints (timed endpoints 54,562 against 45,216, excepted
endpoints 564 against 560) had been written to ``runs/signoff.csv`` by
``signoff run signoff/wge_top.toml --only constrained,exceptions --record``
on the same routed top while this sign-off ran, and the check reads the
file at its end.

::

   fail hold/func/FF: -0.000639 ns (at least 0), u_ingest.dy_port_data[125]$_DFF_P_/QN to
        u_ingest.dy_write_data[125]$_SDFF_PP0_/D; 5 of 22419 endpoints miss, by 0.001783 ns in all
   fail rules/Metal_Spacing/M4: 1 ... dw_data[78] and obstruction: ... at 192.163 218.988 um

The hold miss lies on a path that the ECO's touch-up had passed on the
flow's single extraction; the marker is a wire end of ``dw_data[78]``
touching a notch keep-out strip, an obstruction that only steers the router
and that the database kept. In shift mode the paths from ``scan_en`` reach
9,310 endpoints of the ``clk`` side, with setup +5,256.8 ps at SS and hold
+16.6 ps at FF.

=====================================  ======================  ======================
Figure (sign-off report)               run of ``6100a76``      this run
=====================================  ======================  ======================
setup at SS                            +11.5 ps                +4.8 ps
hold at FF / TT                        +5.7 / +14.1 ps         -0.6 / +4.4 ps
``scan_en`` in shift, setup SS /       not timed               +5,256.8 / +16.6 ps
hold FF
worst data slew at SS                  318.6 ps                311.6 ps
port skew SS / TT / FF                 21.3 / 16.6 / 15.2 ps   33.8 / 33.4 / 32.6 ps
clock-pin slew                         37.4 ps                 47.1 ps
register clock skew (sign-off)         64.0 ps                 131.6 ps
static drop VDD / VSS                  1.88% / 1.43%           1.95% / 1.38%
routing markers                        0                       1
power at TT                            215.1 mW                215.4 mW
cell area, tiles excluded              7,137.2 um2             7,284.1 um2
wire                                   709,482 um              719,064 um
=====================================  ======================  ======================

The closing ECO
---------------

After the run, ``make top-signoff-close`` was started on the same build
(10:15): flavour swaps on sign-off's own parasitics with a hold margin of
5 ps, then the keep-out strips taken out of the database. The swaps found
no path under the margin (``eco_swap: 0 swaps tried``), so the tool's view
of these paths differs from sign-off's by more than 5 ps, and the strips
came out (1,320, two sets, since the ECO's route sets them again). The stage
was stopped in the final report, once the database was written, and sign-off
was run on that database by hand (``signoff run signoff/wge_top.toml -j 10
--out build/signoff/wge_top.close``, 10:19 to 10:51): ``SIGNOFF FAIL
wge_top: 28 passed; failed: routing; open: slack``. The router's marker is
gone (``router_violations`` 0), and the routing check's one failing item was
the pending row for that marker, which nothing fails under any more, so the
row was removed, and ``--only routing,lock`` then passed both checks. Every figure of that run equals the release run's but the
marker. A second
script that turns the D pin's driver on each of sign-off's hold misses one
flavour slower stopped at once, because the database holds no RVT cells
(``BUFx3_ASAP7_75t_R`` not found) and every cell on these paths is already
LVT. It is not kept. Closing these paths needs a slower or smaller cell of
another footprint, or a hold buffer, and so a route of the changed nets,
about an hour at this top, which was not done.

The project's own checks
------------------------

=============================  ==================================================
Check                          Result in this run
=============================  ==================================================
operand latency                pass: 4 edges at every tile
four-state reset               pass: no control output unknown after reset
tile scan, SLVT                pass: 4 chains; 3.0% of 20,602 cells
top scan                       pass: 17 chains shift with the database's length
                               and polarity (220 flops on the ring chain)
top SLVT share                 pass: 3.7% of 54,455 cells
top floorplan                  pass: 16 of 16
clock tree (SS / FF)           fail: register skew 131.6 / 92.2 ps (limits 60 /
                               40); E3 to E4 -14.7..+19.1 ps SS and
                               +3.1..+15.6 ps FF pass; 12,169 hold buffers,
                               1.29 a flop
flat timing                    fail: hold -0.6 ps at FF, the sign-off path;
                               setup +4.8 ps at SS; E3 to E4 at most 24.6 ps
                               at SS (tile 3) and 20.9 ps at FF (tile 2)
IR sum of both levels          pass: VDD 2.07% (tile 0.12% + top 1.95%), VSS
                               1.53% (0.15% + 1.38%), limit 3%
ring unit bench (CI)           pass, three runs
=============================  ==================================================

Not done or failed
------------------

* The top's sign-off fails on hold at FF, -0.6 ps on five endpoints
  (three ``dy_port_data`` to ``dy_write_data`` paths and two ``x_data``
  port paths), all ending on gated registers of the ingest, and on one routing marker against a keep-out strip. Both stand
  in ``signoff/pending``. The closing stage removes the strips, and the
  sign-off of its database reads no routing marker.
* The clock-tree check is worse than in release 1.3: register skew 131.6 ps
  at SS and 92.2 ps at FF, 12,169 hold buffers (1.29 a flop). The ECO's leaf
  balance cannot move the gated write subtrees of the ingest, which the clock
  stage built late on this placement.
* ``scan_en`` is untimed into the ``ring_clk`` side in shift mode
  (``signoff/pending``, project row ``scan_en_ring``).
* The build took 5 h 50 min, over the five hours of a release build.
* ``make handoff`` was run for the tile only; the top's hand-off views, the
  integration figures and the power split were not made again from this
  run, and the integration notes and the power document keep those of
  release 1.3.

The picture ``doc/images/wge_top_release_6b7477b.png`` was made with
``scripts/layout_picture.py`` from the final ``6_final.gds``. Log lines are
in ``runs/release_6b7477b_excerpt.txt``; the stage times, as the Makefile
wrote them, are in ``runs/release_6b7477b_times.txt``.

