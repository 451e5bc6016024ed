=============================
Release run of commit 87e3a04
=============================

One ``make signoff`` from a clean clone with an empty build folder
(``/work/rel8``, its ``build`` linked to an empty cache folder), on the
15-core, 47 GiB machine, from 2026-12-26 19:41:27 to 2026-12-27 01:46:41 UTC, every
stage on the files of ``87e3a04``. The changes from the build of ``3e33c2c``
(record ``release_3e33c2c``) are the ECO's late-edge pass and tile lead
(``flow/eco_leaf_balance.tcl``, ``flow/eco_tile_lead.tcl``), the record of
sign-off figures, documents and comments. This run is release 1.6.

Both levels read ``SIGNOFF PASS`` (tile 28 checks, top 30). Flat timing
passes, and the clock-tree check fails on the register skew at FF and on
hold buffers per flop, so ``make signoff`` ended with ``signoff: failed:
scripts/check_clock_tree.py`` and nothing else. The whole run took 6 h 05 min.

Stages
------

==================================  ===============  =========  ==========
Stage                               Threads          Start      Wall time
==================================  ===============  =========  ==========
latency and four-state reset sims   3                19:41:27   0:00:39
tile flow to its three views        4                19:41:27   1:09:37
tile sign-off                       6 checks         20:51:04   0:12:27
tile scan and SLVT checks           1                21:03:31   0:00:51
top flow to GDS                     12               20:51:04   2:14:12
top ECO (estimate, clock, repair,   4, then 12       23:05:16   1:55:47
route, swaps, strips)
top sign-off                        14 checks        01:01:03   0:32:34
top scan, SLVT, floorplan, clock    1 to 2           01:33:37   0:05:24
flat timing and IR sum              2                01:39:01   0:07:40
whole run                           --               19:41:27   6:05:14
==================================  ===============  =========  ==========

Beside the build ran the ECO's test on the release 1.5 flow database
(record ``top_eco_late_edge``, 19:41 to 21:55, four then twelve threads),
CI in a fresh clone of ``87e3a04`` (21:58 to 22:20), the tile's hand-off
views (21:04 to 21:06), and, once the ECO and the sign-off were done, the
top's hand-off views, their check, the integration figures and the power
split (below). The top's flow took 7 min longer than in release 1.5 and its
ECO 22 min longer, with the test and CI beside them.

Both levels repeat earlier builds
---------------------------------

The tile's netlist, extraction, abstract and timing views are byte for byte
those of the release 1.4 build, whose tile release 1.5 took over (its GDS
differs in its date stamps only), and its sign-off reads the same figures:
setup +1.5 ps at SS, hold +6.2 ps at FF. The top's flow gave the same
detailed-route iterations as in release 1.5 (16,670, 1,861, 1,282, 50, 32,
26, 0), and its ``6_final.spef`` equals, past the date line, the extraction
that the release 1.5 ECO read. The ECO's log lines equal those of the test
of record ``top_eco_late_edge`` (all 181), and its routed netlist and extraction equal the test's.

The ECO
-------

=====================================  ======================  ======================
Figure (ECO's log)                     release 1.5             this run
=====================================  ======================  ======================
register spread before, SS / FF        110.6 / 79.1 ps         110.6 / 79.1 ps
late edge: pads taken out              --                      8
register spread after the edits        74.0 / 57.2 ps          62.3 / 44.0 ps
tile 2: pads out, foreseen             2 of 3, 33.6 ps         3 of 3, 26.3 ps
hold endpoints, buffers                1,509, 1,594 + 3        1,502, 1,604 + 3
cells legalized / nets routed again    1,649 / 3,520           1,657 / 3,548
route, violations by iteration         17,599 ... 13, 0        17,213, 2,037, 1,245,
                                                               48, 10, 10, 0
touch-up swaps                         9                       0 (setup +4.68 ps,
                                                               hold +7.96 ps)
=====================================  ======================  ======================

The top's sign-off
------------------

``SIGNOFF PASS wge_top: 30 passed`` on the first run. The record check
compared all 19 figures against the record renewed from release 1.5.

=====================================  ======================  ======================
Figure (sign-off report)               release 1.5             this run
=====================================  ======================  ======================
setup at SS                            +3.8 ps                 +4.7 ps
hold at FF / TT                        +9.2 / +12.4 ps         +8.0 / +13.3 ps
``scan_en`` in shift, setup SS /       +5,163.8 / +39.7 ps     +657.6 / +8.0 ps (every
                                                               shift path)
hold FF
worst data slew at SS                  278.2 ps                280.5 ps
port skew SS / TT / FF (functional)    25.6 / 21.9 / 20.7 ps   25.2 / 22.2 / 20.9 ps
clock-pin slew                         45.2 ps                 44.1 ps
static drop VDD / VSS                  1.90% / 1.39%           1.90% / 1.39%
routing markers                        0                       0 (DRC 0, LVS clean)
power at TT                            214.2 mW                214.2 mW
cell area, tiles excluded              7,140.6 um2             7,140.6 um2
wire                                   725,369 um              726,212 um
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
clock tree (SS / FF)           fail: register skew 57.0 ps at SS passes (limit
                               60 ps), 49.0 ps at FF fails (limit 40 ps); E3 to
                               E4 -12.4..+8.9 ps SS and -2.7..+15.9 ps FF pass;
                               9,615 hold buffers, 1.02 a flop (limit 1.0)
flat timing                    pass: E3 to E4 within -6.7..+7.3 ps at SS and
                               +1.1..+28.6 ps at FF (tile 2); setup +4.7 ps at
                               SS, hold +2.5 ps at FF
IR sum of both levels          pass: VDD 2.02% (tile 0.12% + top 1.90%), VSS
                               1.54% (0.15% + 1.39%), limit 3%
=============================  ==================================================

Hand-off, integration figures and power
---------------------------------------

``make handoff-tile`` ran once the tile's sign-off was done (21:04 to
21:06), and ``make handoff-top`` and ``make handoff-check`` once the ECO was
done (01:01 to 01:10): ``port model: PASS``, every arc of the top's SS and
FF models within 2.4 ps of the routed database at SS and 2.0 ps at FF
without derating, 2.5 and 2.1 ps with it (``dw_valid``, clock to output).
``scripts/integration_figures.py`` ran on the release top with the
sign-off's SPEF files (01:34 to 01:36); its output equals that of the test
of record ``top_eco_late_edge`` line for line, and the integration notes
carry it. The power split (``scripts/power_report.py``, four threads) ran
beside it on the same files, and the power document carries it (157.45 mW
at TT for the top with the tiles and the memory estimate). The sign-off SPEF
files equal those of the test past their date line.

Not done or failed
------------------

* The clock-tree check fails: register skew 49.0 ps at FF (limit 40 ps), its
  latest register the lone far register ``u_ingest.dy_write_address[0]``
  at 311.9 ps, whose one pad the late edge took out (the ECO foresaw
  304.0 ps); 9,615 hold buffers, 1.02 a flop (limit 1.0), ten more than in
  release 1.5.
* Tile 2's E3 to E4 at FF, 28.6 ps, and the register skew at SS, 57.0 ps,
  pass with 1.4 ps and 3.0 ps to spare.
* ``scan_en`` is untimed into the ``ring_clk`` side in shift mode
  (``signoff/pending``, project row ``scan_en_ring``).

The picture ``doc/images/wge_top_release_87e3a04.png`` was made with
``scripts/layout_picture.py`` from this run's ``6_final.gds``. Log lines are
in ``runs/release_87e3a04_excerpt.txt``; the stage times are in
``runs/release_87e3a04_times.txt``.
