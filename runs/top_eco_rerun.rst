=====================================
Top ECO again on the route of b9fc8db
=====================================

The ``make signoff`` run of commit ``b9fc8db`` (record ``release_1_1``) left
the top with four failures after its ECO: port skew 50.1 ps at SS against
44.45 ps, hold -1.2 ps at FF on two feed-register paths, 380.0 and 357.1 ps
of slew at SS on two pins against 320 ps, and the record of figures. This
record finds the cause of each, changes the ECO stage (commit ``f9c5b06``)
and runs the stage again on that run's routed database. The result is the
top's first ``SIGNOFF PASS``.

The runs were made on 2026-12-24 in a copy of that run's build folder, in a
checkout of ``9a07bfb`` with the changed ECO script and Makefile of
``f9c5b06``. The pre-ECO database was made again from the run's
``5_route.odb`` by the flow's report stage (``do-6_report``, eight
threads); its extraction equals the run's, byte for byte after the date
line. The ECO stage then ran as ``make top-eco-final`` runs it, with four
threads for the repair and twelve for the route. The estimate and the merged
fast-corner file were taken from the run, since their inputs had not
changed.

Causes
------

Port skew. Sign-off's port skew is the distance of each port register's
clock from the mean of all clock pins. The 256 X beat registers read 466.3
to 471.2 ps at SS and the 256 dY beat registers 472.6 to 476.9 ps, against a
mean of 516.4 ps. Both groups sit behind their own clock gate
(``u_ingest.u_x_beat_gate``, ``u_ingest.u_dy_beat_gate``), whose branches
the tree balanced only through the pad buffers in front of each gate, and
five pads were too few on this floorplan.

Slew. The two pins were loads of ``net9155`` and ``net9175``: a BUFx2 at
(113, 71) um driving a flop beside it and a buffer 79 um away, 38 fF of
routed wire. On the database before the ECO the far pin read 401.9 ps at SS.
``repair_design`` judges a net on its placement estimate (14 fF here) and
left both nets alone; 53 nets were over 280 ps on their routed wires.

Hold. The ECO repaired hold at FF on each net's shorter wire, routed or
estimated (record ``top_closure_eco``). On the path from
``u_shuffle.dy_word[2]`` into ``g_feed[1].u_feed.op_dy[2]``, the estimate
gave ``place9160`` 14.9 fF of load and 80.4 ps of delay; its routed wire,
28.0 fF, gave 61.1 ps. The repair read +12.7 ps and sign-off -1.2 ps. The
shorter wire was the slower one.

Changes to the ECO stage
------------------------

* ``ECO_CLOCK_PAD``: one more BUFx2 pad in front of each beat gate, legalized
  before its nets are estimated. The gates' clock pins moved from 377.6 and
  384.5 ps to 398.7 and 406.9 ps at SS in the repair's view.
* ``ECO_SLEW_LIMIT_PS=280``: every net over 280 ps at SS on its routed wires
  gets a BUFx6f for its loads more than 10 um from the driver, halfway to
  the farthest load.
* ``ECO_SPEF_FAST_ROUTED``: after the hold repair on the shorter wires, a
  second hold repair at FF on the routed wires, with every net that the ECO
  changed on its estimate. It found the ``op_dy[2]`` path at -1.42 ps, the
  sign-off figure to 0.2 ps, and 9 other endpoints, and put 10 buffers.
* The constraints are read again once the wires are loaded (below).

Trials
------

Trial 1 put the slew buffers beside the drivers and the pads where the
gates stand, and read the constraints only at the start. Its route ended
with 0 violations. Sign-off's ``slack``, ``clocks`` and ``electrical``
groups (``--only``) passed hold at FF with +2.7 ps and port skew with
31.4 ps at SS, and failed slew on two pins, 336.3 and 321.4 ps at SS. Both
are loads of a 154 um net (48.8 fF) whose new BUFx6f stood at the driver:
the wire alone gave the slew. The slew buffer was moved halfway to the
farthest load.

The flow's own report of trial 1 read hold -7.11 ps at FF on the X and dY
port paths, which sign-off did not see. The port budgets are set against
the register nearest the mean clock arrival (``at_mean_arrival``), chosen
when the constraints are read. The flow's ``6_final.sdc`` carries the choice
made before the tree (``u_addrgen.g_next[2].first_chunk``) and the flow's
report used ``u_ingest.dy_write_address[0]`` at 274.4 ps at FF. The ECO read
the constraints before any wire and chose ``u_drain.stage_valid[5]``, at
290.7 ps. Sign-off chooses per corner, and at FF chose
``g_feed[0].u_feed.op_x[114]`` at 307.8 ps. The ECO now reads the
constraints again once the parasitics are loaded, and chose
``g_feed[2].u_feed.op_dy[74]`` at 288.5 ps at FF. With both corners loaded
that choice is still about 19 ps earlier at FF than sign-off's, so the ECO
repairs the port paths harder than sign-off needs: 1,346 hold buffers in
the first pass, where trial 1 put 1,183. The flavour pass after the route,
which reads ``6_final.sdc``, judges those paths on the stale choice too
(-4.92 ps after the final route); it found nothing to swap.

A run of the ECO stage alone with ``ECO_REPORT_TO`` (no route) printed the
dY port path so, and found the reference registers above.

Result
------

The final trial's route took 59 min 21 s (12 threads) and ended with 0
violations. The flavour pass found no setup path under 3 ps and no pin over
its slew limit, and swapped nothing. ``signoff run signoff/wge_top.toml
--record -j 14`` then gave ``SIGNOFF PASS wge_top: 29 passed`` and renewed
``runs/signoff.csv``. The three rows ``wge_top:slack``,
``wge_top:electrical`` and ``wge_top:clocks`` left ``signoff/pending``
before that run.

===================================  =====================  =====================  =====================
Figure                               run of ``b9fc8db``     trial 1                final trial
===================================  =====================  =====================  =====================
top sign-off                         FAIL, 26 pass          three groups only      **PASS**, 29
setup WNS at SS                      +19.3 ps               +6.8 ps                +9.0 ps
hold WNS at FF / TT                  -1.2 / +10.2 ps        +2.7 / +10.2 ps        +2.9 / +11.9 ps
worst data slew at SS                380.0 ps, 2 over       336.3 ps, 2 over       299.7 ps, 0 over
port skew at SS / TT / FF            50.1 / 39.3 / 32.9 ps  31.4 / 26.2 / 28.4 ps  25.0 / 25.0 / 27.4 ps
slew buffers / hold buffers of ECO   0 / 880                53 / 1,193             53 / 1,356
cells legalized / nets routed again  947 / 1,872            1,279 / 2,525          1,463 / 2,899
detailed route of the ECO            43 min                 55 min                 59 min
cell area                            7,228 um2              --                     7,267.3 um2
wire length                          704,933 um             --                     713,455 um
power at TT, workload                215.5 mW               --                     215.5 mW
IR drop at the top, VDD / VSS        1.88% / 1.43%          --                     1.88% / 1.43%
===================================  =====================  =====================  =====================

The project's own checks on the final trial:

* scan shift (``scripts/check_scan.py``): PASS, 17 chains;
* SLVT share: PASS, 3.1% of 54,512 cells;
* floorplan: PASS, 16 of 16;
* IR sum: PASS, VDD 2.01% and VSS 1.58% over both levels;
* flat timing: FAIL. Setup +9.0 ps at SS and hold +2.9 ps at FF pass (they
  failed before). E3 to E4 is over 30 ps at SS at tiles 1, 4, 5, 8 and 9
  (30.6 to 45.3 ps); at FF tile 8 reads 30.0 ps;
* clock tree: FAIL. Register skew 135.7 ps at SS and 108.8 ps at FF, E3 to E4
  -34.0 to +41.0 ps at SS and -28.4 to +23.7 ps at FF, 12,633 hold buffers,
  1.34 a flop. The pads and the port paths' reference cost about 480 more
  hold buffers than the run of ``b9fc8db``.

The figures are in ``runs/top_eco_rerun_excerpt.txt``; the picture of the
result is ``doc/images/wge_top_eco_b9fc8db.png``, made with
``scripts/layout_picture.py`` from its ``6_final.gds``.

Not done
--------

This is not a ``make signoff`` run from an empty build folder. The stages
before the ECO were not run again; they repeat exactly at their pinned
thread counts, and the extraction of the route matched the run's. The ECO
stage took about 80 minutes here (57 in the run of ``b9fc8db``), so a full
run of ``f9c5b06`` should take about 5 h 40 min. The tile was not run
again. After the sign-off, ``make handoff`` (about 7 minutes) wrote every
view of both levels from this top and the tile of ``b9fc8db``, and ``make
handoff-check`` passed: every arc of the top's models within 1.8 ps of the
routed database at SS and 1.5 ps at FF without derating (1.9 and 1.6 ps
with it, ``dw_valid``). The power split by class ran on this top
(``doc/power.rst``, ``runs/top_eco_rerun_power.txt``): 158.7 mW at TT with
the memory estimate, the top's own cells 23.8 mW. ``scripts/integration_figures.py``
(four threads, under 2 minutes) gave the clock-arrival and port-slack tables
of the integration notes; their other tables were not read again.
