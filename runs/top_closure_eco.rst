==========================================
Top ECO judged on its own route's parasitics
==========================================

The closure rebuild's ECO (record ``top_closure``) left the top with one hold
miss at FF (-14.1 ps, ``u_shuffle.g_word[3].word[2]`` into
``g_feed[1].u_feed.op_x[66]``) and six pins over the 320 ps slew limit at SS
(345.6 ps at most, in ``u_shuffle.g_word[2]``). This record takes both to
their cause on that routed database (development build, variant ``c2`` of
the top, 2026-12-24) and gives the two changes to the ECO stage that follow
from it. Every figure here is from an OpenSTA session on the named database
with the flow's own extraction, unless a sign-off run is named.

The flow's extraction matches sign-off
--------------------------------------

The flow's final report extracts the routed database (``6_final.spef``). On
the closure top after its ECO, a session with that file at both corners read
setup +5.12 ps, hold -14.14 ps on the same single endpoint, and the same six
slew pins (345.63, 334.56, 330.46, 326.17, 325.40, 323.02 ps), figure for
figure as sign-off's ``slack`` and ``electrical`` groups. A repair judged on
that extraction is therefore judged as sign-off will judge it.

The cause of the hold miss
--------------------------

The ECO repairs on the routed database's extraction and its own placement
estimate of the nets it changes, then routes every signal net again along its
guide (``flow/eco_route.tcl``, ``ECO_ROUTE=all``). A session that repeated
the ECO's repair on the closure top's database before its ECO (variant
``c2x``: the same ``5_route.odb``, extracted again by the flow's report)
printed the path as the repair saw it:

=========================================  ===============  ===============
Figure, path into ``op_x[66]`` at FF       repair's view    after the route
=========================================  ===============  ===============
net ``net9822`` (``place9823`` to          21.9 fF          12.5 fF
``_38517_``), total capacitance
delay of ``_38517_`` (INVx1)               54.8 ps          28.3 ps
capture clock at the register              325.4 ps         328.4 ps
hold slack                                 +16.75 ps        -14.14 ps
=========================================  ===============  ===============

The ECO did not touch ``net9822``. The flow's detailed route had drawn it
with a detour; routed again along the same guide, it came out 9.4 fF
shorter, and the path lost 26 ps of data delay. With the repair's 12 ps hold
margin the path had needed nothing. The route of every net again is kept
because routing only the changed nets stops (below); so the repair has to be
judged on wires that may become shorter.

Its placement (Steiner) estimate gives ``net9822`` 13.4 fF. Of the 51,537
nets of that database, 21,214 have an estimate below their routed
capacitance. The fix judges hold on the smaller of the two for each signal
net, and on the routed wire for each of the 3,726 clock nets, whose estimate
would move the clock arrivals themselves: ``flow/eco_estimate.tcl`` writes the
estimate, ``flow/spef_min_nets.py`` merges it with the extraction net by net
(20,117 nets taken from the estimate),
and the merged file is the ECO's fast corner. The repair, run so on the
``c2x`` database (stopped before its global route):

===================================  =================  =================
Figure                               routed wires       shorter wire
===================================  =================  =================
worst hold before repair, FF         -17.69 ps          -29.52 ps
endpoints under the 12 ps margin     1,799              1,927
hold buffers inserted                1,912              2,003
path into ``op_x[66]`` after repair  +16.75 ps, none    +13.98 ps, three
                                                        buffers
cells legalized                      1,978              2,253
===================================  =================  =================

Setup and slew stay judged on the extraction at SS.

A second pass that keeps every wire
-----------------------------------

The slew misses have the same cause: the repair judged the nets it buffered
on the placement estimate. A second repair pass on the extraction of the
ECO's route needs a route again:

* Buffers and a route of the changed nets alone: the repair (hold margin
  6 ps, setup margin 0) changed 9 cells and 18 nets and read hold +6.47 ps.
  The detailed route of those nets (``ECO_ROUTE=touched``, twelve threads)
  ran its first iteration over the whole top in 11 min 36 s with 1,332
  violations, its second with 1,196, and stopped in its third on
  ``DRT-1231`` at the SE pin of ``u_drain.operand_bank[62]``, a flop it had
  not touched. ``flow/eco_route.tcl`` then failed to find that flop, since
  the message escapes the brackets; it now looks the cell up under both
  names. Routing every net again instead takes about an hour.
* Threshold-voltage flavours alone (``flow/eco_swap.tcl``,
  ``make top-eco-touchup``): the flavours of a cell share its layout, so no
  wire changes. The driver of each pin over its slew limit goes one flavour
  faster (hold through it guarded); the combinational cells of a hold path
  under 3 ps go one flavour slower; those of a setup path under 3 ps one
  faster. On the closure top the six slew drivers (BUFx2, LVT to SLVT) were
  swapped; the database written, extracted again by the flow's report, read
  setup +5.12 ps and no pin over the slew limit. Hold stayed at -14.14 ps:
  both cells of the path are LVT, the slowest flavour that the flow loads.
  With ``ECO_SWAP_SETUP_MARGIN=8`` as a trial, five swaps took setup from
  +5.12 to +11.98 ps.

After the swaps, the tool's running worst slack (``report_worst_slack``,
``report_tns``) read -557.25 ps, where ``report_checks`` in the same session
and the extraction of the written database read +5.12 ps; swapping one cell
back and forth in a fresh session left it at +5.12 ps. The stage's figures
are taken from ``report_checks`` and from the report after it.

A session that also read the kit's RVT views and swapped the path's two
cells to RVT read -5.63 ps: the slowest flavour alone does not close a miss
of this size, which is why hold is judged on the shorter wires before the
route rather than repaired by flavours after it.

Where this leaves the ECO stage
-------------------------------

``make top-eco-final`` now: extraction of the routed database at SS; the
estimate and the merged file for FF; the repair (flavours first, then slew,
setup and hold with margins 15 and 12 ps); the route of every net along its
guide; the flow's report; the flavour-swap pass on that report's extraction;
the report again; the GDS. It adds about ten minutes to the stage. The
``make signoff`` run of commit ``b9fc8db`` is the first build through it
(record ``release_1_1``); the ``c2`` top was not rebuilt with it. In that
run the stage took 57 minutes, its route of every net ended with 0
violations, and it left setup +19.3 ps, hold -1.2 ps on 2 endpoints (LVT
paths that the flavour pass cannot slow) and 2 pins over the slew limit
(380.0 and 357.1 ps at SS, loads of buffers that the repair had judged on
the placement estimate, not closed by SLVT drivers).
