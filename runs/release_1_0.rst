==========================
Release run of version 1.0
==========================

The release run is one ``make signoff`` from a clean clone of commit
``ba01d98`` with an empty build folder (``/work/release``, its ``build``
linked to an empty cache folder), on the 15-core, 47 GiB machine, from
2026-12-23 20:50:25 to 2026-12-24 01:12:40 UTC. Every stage ran once, and
the log's main lines are in ``runs/release_1_0_excerpt.txt``. The tile is
signed off. The top is not: its sign-off ends ``SIGNOFF FAIL``, five groups
open and the record check failed, and the clock-tree and flat-timing checks
fail.

Stages
------

Threads are pinned in the ``Makefile``. The tile's sign-off and checks and
the two simulations ran beside the top's flow (``make -j 3``).

==================================  ===============  =========  ==========
Stage                               Threads          Start      Wall time
==================================  ===============  =========  ==========
latency and four-state reset sims   3                20:50:25   0:00:25
tile flow to its three views        4                20:50:25   0:53:16
tile sign-off                       6 checks         21:43:41   0:07:50
tile scan and SLVT checks           1                21:51:31   0:00:31
top flow to GDS                     8                21:43:41   1:50:19
top ECO (repair, then route)        4, then 12       23:34:00   1:08:27
top sign-off                        14 checks        00:42:27   0:22:05
top scan, SLVT, floorplan, clock    1 to 2           01:04:32   0:02:51
flat timing and IR sum              2                01:07:23   0:05:17
whole run                           --               20:50:25   4:22:15
==================================  ===============  =========  ==========

The whole run fits the five hours that the release build is allowed. The
top's detailed route took 66 minutes on eight threads, and the ECO's route of
every net 61 minutes on twelve.

The tile
--------

``SIGNOFF PASS wge_tile: 28 passed``, with setup +1.5 ps at SS and hold
+6.2 ps at FF, 2,846.5 um2 of cells on a die of 4,483.6 um2 (goal 4,484),
static drop 0.15% on ``VSS``. These are the figures of the tile of record
(``tile_rebuild``, rebuild 2), so the tile build repeats exactly at four
threads.

The top before and after its ECO
--------------------------------

The top's flow repeated the rebuilt top of record ``top_clock_tree`` exactly:
the clock-tree check at global route read the same skew (111.3 ps SS,
81.8 ps FF), the same 9,501 hold buffers and the same E3 to E4 range, and the
ECO started from the same -39.0 ps. The ECO swapped 116 cells to SLVT,
buffered 28 nets for slew, inserted 508 hold buffers and routed every net
again along its guides. Its detailed route ended with the same one M2
spacing marker as the base route.

===============================  =====================  =====================
Figure                           before the ECO         after the ECO
===============================  =====================  =====================
setup WNS, SS                    -39.0 ps, 21 endpoints  -30.6 ps, 3 endpoints
hold WNS, FF / TT                -22.1 / -12.6 ps       +7.1 / +13.1 ps
data slew, SS                    630 ps on 14 pins      326.8 ps on 2 pins
clock-pin slew, TT               130.6 ps on 60 pins    131.4 ps on 69 pins
port skew, FF                    48.1 ps                46.9 ps
static drop, VSS                 2.04%                  2.04%
routing markers                  1                      1
hold buffers                     9,501                  11,267
cell area                        6,540.8 um2            6,673.4 um2
===============================  =====================  =====================

The three setup misses are ``scan_in[5]`` into ``g_tile[11]``'s
``scan_in[3]`` (-30.6 ps), a functional-mode check on a port that the tiles
read only in shift, and ``g_feed[3].u_feed.op_dy[29]`` into tiles 7 and 6
(-24.2 and -2.7 ps). The second is the ``op_dy`` register set that
synthesis merges across the six pairs, driving all twelve tiles over
buffered wires of up to 191 ps a stage, and it also sets the two slew
misses and the flat setup miss. The clock-pin slew is a leaf of
``u_shuffle.g_word[7]``, and the port skew comes from ``u_drain.dw_valid``
and the adder's output registers on the latest leaves. The drop at
``clock_memory_10`` and the routing marker at the ``dw_data[21]`` pin on the
east notch edge are unchanged from before the ECO.

The record check fails because ``runs/signoff.csv`` still holds the former
top of record's figures (cell area 7,521.1 um2, hold -17.7 ps, setup
+24.8 ps, wire 730,967 um). The file is read by the build, so it was renewed
only after the release commit, by ``signoff run signoff/wge_top.toml -j 12
--record --out build/signoff/wge_top_record`` on the release build. That run
read the same figures and ended ``SIGNOFF OPEN wge_top (not signed off): 24
passed; open: routing, ir, slack, clocks, electrical``.

Own checks
----------

=====================================  ========  =========================================
Check                                  Result    Figure
=====================================  ========  =========================================
operand latency, every tile            PASS      4 edges at all twelve tiles
four-state reset                       PASS      no control output unknown after reset
scan shift, tile / top                 PASS      4 chains / 16 + 1 chains
SLVT share, tile / top                 PASS      3.0% / 3.1% (limit 35%)
floorplan and scan targets, top        PASS      16 passed
IR drop over both levels               PASS      VDD 1.96%, VSS 2.19% (limit 3%)
clock tree, top                        FAIL      skew 141.2 ps SS, 108.9 ps FF; E3 to E4
                                                 -10.3 to +43.3 ps SS; 11,267 hold
                                                 buffers, 1.29 a flop
flat timing, twelve tiles              FAIL      setup -59.6 ps SS (``op_dy[29]`` into
                                                 tile 7); hold +6.9 ps FF; E3 to E4
                                                 +57.8 and +56.2 ps SS at tiles 8 and 9,
                                                 -37.1 ps FF at tile 2, +30.9 ps FF at
                                                 tile 8
=====================================  ========  =========================================

Tiles 8 and 9 take their clock +41 to +43 ps after the feed registers of
pair 4 at SS in the clock-tree check, where the tree's estimate at the clock
stage had put every tile within -9.8 to +15.2 ps: the routed tree moves the
feed registers of pair 4 earlier at SS than the placement estimate did.

Not run
-------

``make handoff`` and ``make handoff-check`` are not part of ``make signoff``.
They ran afterwards on this build: the views of both levels were written in
about 7 minutes, and the check of the top's Liberty models failed, with the
models up to 43.7 ps from the routed database at SS with the mode's derate
(setup of ``scan_en``) and 28.1 ps without it (earliest clock to output of
``scan_out[10]``), against 5 ps. The sign-off's DRC deck ran on 305 of the
top's 1,521 windows, as it does by default.

.. image:: ../doc/images/wge_top_release.png
   :width: 400

The picture was made with ``scripts/layout_picture.py`` from the release
run's ``6_final.gds``.
