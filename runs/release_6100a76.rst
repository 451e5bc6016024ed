=============================
Release run of commit 6100a76
=============================

One ``make signoff`` from a clean clone of commit ``6100a76`` with an empty
build folder (``/work/release``, its ``build`` linked to an empty cache
folder), on the 15-core, 47 GiB machine, started 2026-12-25 08:59:15 UTC.
The one change from the run of ``6abb23e`` (record ``release_6abb23e``) is
in the top's ECO stage, which now sets the clock again on the routed
parasitics before any repair: the register leaves toward their group's
median and each tile's lead toward its pair's feed registers (record
``top_tile_lead``). Both levels read ``SIGNOFF PASS``, and every project
check passes except the clock-tree check, which fails on the register skew
at FF and on the hold buffers per flop. So the design is not signed off.
The whole run took 4 h 31 min. This run is release 1.3.

Stages
------

==================================  ===============  =========  ==========
Stage                               Threads          Start      Wall time
==================================  ===============  =========  ==========
latency and four-state reset sims   3                08:59:15   0:00:25
tile flow to its three views        4                08:59:15   0:51:54
tile sign-off                       6 checks         09:51:09   0:08:41
tile scan and SLVT checks           1                09:59:50   0:00:28
top flow to GDS                     8                09:51:09   1:50:55
top ECO (estimate, clock, repair,   4, then 12       11:42:04   1:18:01
route, swaps)
top sign-off                        14 checks        13:00:05   0:20:54
top scan, SLVT, floorplan, clock    1 to 2           13:20:59   0:03:18
flat timing and IR sum              2                13:24:17   0:05:50
whole run                           --               08:59:15   4:30:52
==================================  ===============  =========  ==========

Other work ran beside the build: the dry run A of record ``top_tile_lead``
(four threads, until about 09:15), CI in a fresh clone of ``b15f914``
(about 09:13 to 09:30), the hold-path report of that record (two threads,
about 09:40 to 10:20), and after the ECO ``make handoff``, ``make
handoff-check``, the integration figures and the power split. The global
route stage took 7 min 52 s and the detailed route 1 h 17 min at eight
threads (violations 16,514, 1,808, 1,139, 75, 3, 3, 1, 1, 1, 1, 0), as in
the run of ``6abb23e``. The ECO's repair took 5 minutes and its route
64 minutes at twelve threads (17,304, 2,069, 1,338, 62, 9, 6, 6, 2, 2, 2,
2, 0).

The tile
--------

``SIGNOFF PASS wge_tile: 28 passed``, every figure of its report equal to
that of the run of ``6abb23e``: setup +1.5 ps at SS, hold +6.2 ps at FF, a
die of 4,483.6 um2.

The top's ECO
-------------

The top's flow gave the same database as in the run of ``6abb23e`` (8,933
hold buffers after the clock stage, the same route). The ECO then did
exactly what dry run A of record ``top_tile_lead`` had done on that
database:

=====================================  ======================  ======================
Figure (ECO's view)                    run of ``6abb23e``      this run
=====================================  ======================  ======================
register spread before, SS / FF        150.6 / 124.2 ps        150.6 / 124.2 ps
leaves changed (pads out / in)         --                      116 (206 / 13)
tiles changed (pads)                   --                      8 (-2, -1, -1, -1, -1,
                                                               -1, -2, -2)
register spread after the edits        --                      64.2 / 74.4 ps
hold at FF before the repair           -83.1 ps                -46.7 ps
hold endpoints found                   1,864                   1,813
hold buffers after the ECO             12,088 (1.28 a flop)    11,065 (1.18 a flop)
cells legalized / nets routed again    3,204 / 5,900           2,194 / 4,581
estimate after the repair, setup /     +18.3 / -0.9 then       +16.1 / +6.7 then
hold                                   +12.0 ps                +12.0 ps
flavour pass after the route           1 cell, for setup       nothing to swap
placed cells at sign-off               53,961                  52,734
=====================================  ======================  ======================

The top's sign-off
------------------

``SIGNOFF PASS wge_top: 30 passed``, the record check among them, passing
on all 19 figures of ``runs/signoff.csv``. DRC ran on 305 of the top's
1,521 windows and 36 of the tile's 49, as the command does by default.

=====================================  ======================  ======================
Figure (sign-off report)               run of ``6abb23e``      this run
=====================================  ======================  ======================
setup at SS                            +3.7 ps                 +11.5 ps
hold at FF / TT                        +0.6 / +13.4 ps         +5.7 / +14.1 ps
worst data slew at SS                  303.1 ps                318.6 ps
port skew SS / TT / FF                 24.7 / 20.0 / 18.7 ps   21.3 / 16.6 / 15.2 ps
clock-pin slew                         36.3 ps                 37.4 ps
register clock skew (sign-off)         129.8 ps                64.0 ps
static drop VDD / VSS                  1.88% / 1.43%           1.88% / 1.43%
power at TT                            215.5 mW                215.1 mW
cell area, tiles excluded              7,226.6 um2             7,137.2 um2
wire                                   716,687 um              709,482 um
=====================================  ======================  ======================

The worst data slew, 318.6 ps at ``place9343/A``, is 1.4 ps under its limit.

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
top SLVT share                 pass: 3.2% of 52,734 cells
top floorplan                  pass: 16 of 16 items
clock tree (SS / FF)           fail: register skew 59.2 ps at SS passes (limit
                               60), 64.1 ps at FF fails (limit 40); E3 to E4
                               -7.8 to +12.4 ps SS and -6.8 to +11.1 ps FF
                               pass; 11,065 hold buffers, 1.18 a flop, fail
flat timing                    pass: setup +11.5 ps at SS, hold +4.1 ps at FF,
                               E3 to E4 -5.2 to +20.9 ps at SS and -1.0 to
                               +13.3 ps at FF at all twelve tiles
IR sum of both levels          pass: VDD 2.01% (tile 0.12% + top 1.88%), VSS
                               1.58% (0.15% + 1.43%), limit 3%
=============================  ==================================================

Before and after, by class
--------------------------

=============================  ==============================  ==============================
Class                          run of ``6abb23e``              this run
=============================  ==============================  ==============================
tree: register skew SS / FF    129.9 / 106.3 ps                59.2 / 64.1 ps
tree: hold buffers             12,088, 1.28 a flop             11,065, 1.18 a flop
tree: E3 to E4, clock script   -33.6..+41.2 SS,                -7.8..+12.4 SS,
                               -26.7..+23.4 FF                 -6.8..+11.1 FF
tree: port skew SS / TT / FF   24.7 / 20.0 / 18.7 ps           21.3 / 16.6 / 15.2 ps
feeds (floorplan check)        16 of 16                        16 of 16
setup at SS                    +3.7 ps                         +11.5 ps
hold at FF / TT                +0.6 / +13.4 ps                 +5.7 / +14.1 ps
slew at SS                     303.1 ps                        318.6 ps
flat: E3 to E4 at SS           +46.1 ps at tile 8, 5 tiles     +20.9 ps at tile 3, pass
                               over 30 ps
flat: E3 to E4 at FF           +30.2 ps at tile 8, over        +13.3 ps at tile 10, pass
flat: setup SS / hold FF       +3.7 / +0.6 ps                  +11.5 / +4.1 ps
top sign-off                   PASS, 30 checks                 PASS, 30 checks
wall time                      4:21:36                         4:30:52
=============================  ==============================  ==============================

The flat-timing class is closed. The clock tree's register skew now passes
at SS. At FF it reads 64.1 ps, and the ten latest registers are all on one
leaf, ``clkbuf_leaf_65_clk_regs`` (353.5 ps against a mean of 305.1 ps),
the leaf that the ECO could bring back by only four of its five pads: its
lag is the routed wire of the tree net above it, the same picoseconds at
both corners, while a pad gives 18.5 ps at SS and only 10.2 ps at FF
(record ``top_tile_lead``). The gated registers alone read 32.7 ps at FF.
The hold buffers fall by 1,023 but stay over one a flop, since the clock
stage alone puts 8,933 (0.95 a flop) on paths between clock groups that
share only the first tree buffers (record ``top_tile_lead``).

Not done or failed
------------------

* The clock-tree check fails on FF skew and hold buffers per flop
  (``signoff/pending``). The leaf of ``u_addrgen.dybank_address`` would need
  its tree net changed, and the hold buffers a tree whose groups part later;
  neither was tried in this run.
* The worst data slew at SS rose to 318.6 ps, 1.4 ps under its limit.

The picture ``doc/images/wge_top_release_6100a76.png`` was made with
``scripts/layout_picture.py`` from this run's ``6_final.gds``. Log lines are
in ``runs/release_6100a76_excerpt.txt``; the stage times, as the Makefile
wrote them, are in ``runs/release_6100a76_times.txt``.
