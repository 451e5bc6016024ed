==========================================================
Top rebuilt with the slew limit, the new grid and its ECOs
==========================================================

The build folder was empty at the start of the session. The tile was built
first (record ``tile_rebuild``, second rebuild), then the top with ``make
top-final`` at eight threads from commit ``1f2f709``, which adds to record
``top_grid``:

* a 320 ps slew limit on every pin in both top SDCs, so that the wires into
  the tiles' inputs are repaired (record ``top_probe``);
* M8 straps at a 5 um pitch and M6 and M7 straps over the memories
  (record ``top_probe``);
* one site of padding for new cells in the ECO's legalization, and a retry
  after DRT-1231 (``flow/eco.tcl``).

The top was placed, clocked and routed on the tile's base views (insertion
delay 162.4 ps at SS, 99.0 ps at FF).

=========================  ==========================================
Stage                      Figures
=========================  ==========================================
placement                  no pin over 320 ps; ``scan_in[4]`` reaches
                           tile 11 with 75.6 ps of slew
clock tree                 E3 to E4 -11.0 to +11.2 ps SS, -1.6 to
                           +16.2 ps FF, 9 lead buffers
global route               no overflow; setup -10.6 ps (3 endpoints in
                           ``u_addrgen``), 1,859 hold buffers
detailed route             0 violations, 63 minutes on eight threads
=========================  ==========================================

Base sign-off
=============

``signoff run signoff/wge_top.toml``: ``SIGNOFF FAIL``, 24 checks pass (DRC on
305 of the die's 1,521 windows, ``drc`` 3 of 3, and ``routing``, ``rtl``,
``mutants``, ``gatesim``, ``equiv``, ``crossings`` among them). What failed:

=================  ==========================================================
Check              Figure
=================  ==========================================================
slack              setup -53.8 ps SS (65 endpoints, ``u_drain.g_stage[4]``
                   to ``u_drain.word[9]``); hold -12.4 ps FF (72 endpoints,
                   scan SI pins of ``u_shuffle``), -4.2 ps TT (1)
electrical         slew 621.1 ps at SS on ``u_shuffle.g_word[7].word[60]``
                   D, 17 pins over 320 ps
clocks             port skew 73.6 ps at SS (limit 44.45) at one of 661 port
                   registers, ``g_feed[3].u_feed.tile_drain_data[62]``, 486.0
                   ps against a mean of 412.4 ps; clock-pin slew at TT
                   119.0 ps (limit 60) at ``u_ingest.dy_write_address[6]``,
                   54 of 8,753 pins
ir                 VDD passes; VSS 2.004% (14.03 mV, limit 2%) at
                   ``clock_memory_10``, the clock buffer of an accumulator
                   bank at the end of a row beside the bank's halo
macros, lvs        the tile's abstract differs from the one the top was built
                   with, and two top nets cross changed metal inside tiles 8
                   and 0
=================  ==========================================================

The last two are of the build order, not of the top: the top's floorplan read
the tile's base abstract while the tile's ECO was still running, and the
ECO then wrote a new abstract and GDS, whose obstructions on M1 and the
threshold-voltage layers had moved. The tile's base layout passes its own
sign-off, so it was written again from its routed database (``do-finish``,
``do-gds`` and the three views, the same insertion delays as before), signed
off and recorded, and ``make signoff`` now builds the top on the tile's base
layout. The IR drop of the first grid was 3.06% on VDD and 2.68% on VSS
(record ``top_grid``); the new grid reads at most 2.004%, and the worst point
is one cell.

ECO
===

A first ECO round (``make top-eco-final`` as it then stood) repaired on the
base sign-off's parasitics to +10.4 ps setup and +5.0 ps hold and rerouted the
525 touched nets alone. Its detailed route stopped after 45 minutes, in the
second optimization iteration, with ``DRT-1231`` on the SE pin of
``u_addrgen.current_column_offset[0]``, a flop the ECO had not touched: the
third such stop on an SE pin (record ``top_grid``), this time with the new
cells padded. The retry in ``flow/eco.tcl`` did not catch it, because the
error's message is only ``DRT-1231``.

The round of record (``make top-eco-final`` at commit ``c2647e0``, eight
threads) split ten gated clock leaves of 7 to 18 registers (61 to 118 ps of
slew at SS on the base parasitics) behind 40 ``BUFx12``, moved
``g_feed[3].u_feed.tile_drain_data[62]`` from a leaf at 486.0 ps to one at
422.9 ps (mean 412.4 ps; 821 registers traced on port paths), moved
``clock_memory_10`` 3 um east, repaired to +10.3 ps setup and +5.0 ps hold on
the base parasitics, legalized 311 cells, and routed all 54,944 signal nets
again from their guides: 0 violations after 65 minutes.

Sign-off of the ECO layout with ``--only
timing,layout,lvs,macros,equiv,structure,crossings`` (14 checks pass; DRC,
gate simulation, the RTL comparison and the mutants were not run again on
this layout):

=================  ==========================  ===============================
Check              Before the ECO              After the ECO
=================  ==========================  ===============================
clocks             port skew 73.6 ps, clock    pass: port skew 36.6 ps, clock
                   slew 119.0 ps at TT         slew 54.3 ps at TT
ir                 VSS 2.004%                  pass: 1.82% (VDD), VSS 1.58%
macros, lvs        fail (tile abstract)        pass
setup, SS          -53.8 ps, 65 endpoints      -201.5 ps, 34 endpoints
hold, FF           -12.4 ps, 72 endpoints      -9.9 ps, 8 endpoints
data slew, SS      621.1 ps, 17 pins           753.7 ps, 30 pins; 7 pins over
                                               their capacitance limit
=================  ==========================  ===============================

Setup got worse: its worst paths now run from the read pins of the X banks
(``g_xbank[7]`` ``rd_out[22]``) to ``u_shuffle``, whose nets the repair had
judged on their old wires before every wire was routed again, and which a
memory pin drives with no slew limit of its own. The IR sum over both levels
on the ECO layout is 1.95% on VDD and 1.73% on VSS (``scripts/check_ir_sum.py``,
pass). The next round should repair on this layout's own parasitics and
reroute the touched nets alone, which needs a cure for ``DRT-1231`` first.

What the first ECO missed
=========================

Two faults of ``flow/eco.tcl`` made its repair blind, both read off its log
and its sign-off: it never applied the flow's list of barred cells, so
``repair_design`` buffered the long memory read nets with ``HB1xp67``
(``wire28684`` drove 32 fF at 526 ps of slew); and every net that the repair
changed lost sign-off's parasitics and fell back to wire-load models with no
wire (``EST-0027``), so the repair read +10.3 ps where sign-off read
-201.5 ps. Sign-off's paths also showed the structure behind the misses: the
tree builder hung the clock gates on the branch that reaches the tiles, so the
gated leaves of ``u_shuffle`` are clocked at about 305 ps at SS while the
register tree that clocks the X banks and the lane select registers arrives at
440 to 460 ps. The read paths of the banks and the select paths into
``u_shuffle`` thus lose 100 to 150 ps to skew, while the banks' own inputs keep
246 ps of setup slack or more and the select registers' inputs 546 ps (probe
sessions on the base sign-off's parasitics).

ECO of record, first round
==========================

The base layout was restored (sign-off's copy of the base ``6_final.odb``) and
``make top-eco-final`` run again at eight threads with the script of commit ``250ad90``
(the ``ECO_LEAD`` useful skew, the flow's cell list, the placement estimate for
changed nets, a 25 ps setup and a 15 ps hold margin). A dry run
(``ECO_DRY_RUN=1``, four threads) judged it first: +11.1 ps setup and +15.0 ps
hold after legalization, seven pins still over the slew limit because the
setup repair had taken out the slew buffers again, whence
``-skip_buffer_removal``. Two stops on the way: ``EST-0104`` (clock pins moved
in the database after the estimate; the moves now come first) and
``DRT-0222`` (the lead buffer of tile 10 left driving nothing; such a buffer
is now removed).

The round moved the clock pins of the eight X banks 91 to 114 ps earlier (to
nets 9.7 to 45.5 um away), the six lane select registers 92 to 109 ps earlier,
and the ``clk`` pins of tiles 7, 8 and 10 41, 32 and 35 ps earlier; repaired
to +11.1 ps setup and +15.0 ps hold (885 hold buffers, 21 buffers, 38 cells
resized); legalized 5,297 cells; and routed every signal net in detail from
its guides in 65 minutes to 0 violations.

Its sign-off (``signoff run signoff/wge_top.toml -j 14 --record``, 21
minutes) fails on routing, LVS and parasitics: 5,259 nets are open, each with
neither guide nor wire. The incremental global router, started after the
repair (started beside it, it had stopped the repair with ``GRT-0703``),
routed none of the nets that the repair had made, and the detailed router
passes over a net without guides without a word. Among them are the new
clock leaves, so the timing that this sign-off read lacks the wires of those
nets:

==============  =================================================================
Check           Figure (second ECO, nets without wires read without parasitics)
==============  =================================================================
slack           setup -34.8 ps SS, 19 endpoints, ``u_drain.g_stage[4].value[12]``
                to ``u_drain.word[3]``; hold -14.2 ps FF, 16 endpoints,
                ``u_addrgen.dybank_write_data[39]`` to ``g_dybank[0]``
                ``wd_in[39]``; TT hold +2.3 ps
electrical      slew 362.8 ps SS at ``u_shuffle.g_word[8].word[17]`` D and
                354.2 ps at ``_35045_/A``; no pin over its capacitance limit
clocks          pass: port skew 37.7 ps SS, clock-pin slew 55.6 ps TT
ir              pass: 1.82% VDD, 1.58% VSS; summed over both levels 1.95% and
                1.73% (``scripts/check_ir_sum.py``)
drc, macros     pass (DRC on 305 of 1,521 windows)
routing, lvs,   fail: 5,259 open nets
parasitics
==============  =================================================================

Flat timing on these parasitics (``scripts/check_flat_timing.py``) puts E3 to
E4 within -16.4 to +26.9 ps at SS and -17.9 to +23.4 ps at FF at all twelve
tiles, so the tile leads did what they were meant to; setup -34.8 ps and hold
-14.2 ps as above. Scan (17 chains) and the SLVT share (2.7% of 59,002
cells) pass. The ECO now routes every net again globally, as the flow's
own stage sets the router up, before the detailed route.

ECO of record, second round
===========================

``make top-eco2-final`` at twelve threads from commit ``da4413c`` ran on the
first round's layout and its sign-off parasitics (in which the 5,259 open nets
had none). Setup was repaired first by threshold-voltage swaps alone on
sign-off's parasitics (27 cells, -34.8 to +18.5 ps), then ``repair_design``
(one buffer), setup repair on the estimate (two buffers, four cells), and hold
repair to +15.0 ps (114 buffers); 744 cells were legalized. Every net was then
routed again: globally in 69 seconds, no overflow; in detail in 53 minutes
to 0 violations.

Sign-off (``signoff run signoff/wge_top.toml -j 14 --record``, 22 minutes; excerpt in ``runs/top_signoff_excerpt.txt``):
``SIGNOFF OPEN``, 27 checks pass, among them DRC (305 windows), LVS, routing,
parasitics, macros, clocks, IR drop, gate simulation, the RTL comparison and
the mutants. Open, each with its row in ``signoff/pending``:

=================  ==========================================================
Check              Figure
=================  ==========================================================
slack              setup -1.7 ps SS, one endpoint, ``g_feed[3]``
                   ``op_dy[101]`` to tile 6; hold -20.9 ps FF, 104 endpoints
                   (0.80 ns in all), worst ``u_shuffle.g_word[5].word[47]`` to
                   ``g_word[7].word[50]`` SI and ``g_feed[3]`` to tile 7
                   (-16.0 ps); hold -4.0 ps TT, two endpoints
electrical         slew 395.3 ps SS at ``place9957/A``, 15 pins over 320 ps
                   (8 at TT and FF); no pin over its capacitance limit
=================  ==========================================================

Passing figures: port skew 34.1 ps SS (limit 44.45), clock-pin slew 57.6 ps
TT (limit 60), IR drop 1.82% VDD and 1.57% VSS, 59,717 placed cells,
7,492.2 um2 of cells, 210.7 mW. The IR drop summed over both levels is 1.95%
on VDD and 1.72% on VSS (``scripts/check_ir_sum.py``, pass).

Flat timing (``scripts/check_flat_timing.py``, output in
``runs/top_flat_timing.txt``) fails four items: setup -33.0 ps SS on the same
feed path into tile 6, read through the tile's own netlist and wires, where the
tile's view gives -1.7 ps; hold -23.3 ps FF; and E3 to E4 at tile 7, +57.5 ps
at SS and +61.2 ps at FF. The first round fed tile 7's ``clk`` pin from a net
78.8 um away; on the first round's parasitics, which lacked that net's new
wire, the tile read +17.7 ps, and with the wire routed the tile is clocked
about 45 ps later than before the lead. The eleven other tiles lie within
-20.6 to +29.1 ps at SS and -19.6 to +26.0 ps at FF. The lead of tile 7 should
take a net within a few microns, as those of tiles 8 and 10 did (7.8 and
0.9 um).

What the rounds show: a repair whose changed nets are judged on the placement
estimate, followed by a full reroute, leaves tens of picoseconds of new misses
elsewhere each time (hold -20.9 ps where the repair read +15.0 ps). Part of it
was a fault found in the third round: the edited nets were read without wire
(see below).

ECO of record, third round
==========================

``make top-eco3`` (``flow/eco.tcl`` with ``ECO_REROUTE=touched``, four
threads) from commit ``0ac6684`` ran on the second round's layout and its
sign-off parasitics. What it changed from the rounds before:

* the global router starts from the guides that the routed database keeps
  and routes again, incrementally, only the nets that change from then on;
  the changed nets are judged on their global routes, every other net on
  sign-off's parasitics;
* reading a SPEF file leaves every net that the file lacks without
  parasitics, an estimate made before it too: in a first try of this round
  the two clock nets that the round edits read 0 fF of wire after the read,
  where their global routes give 28 fF, and the forecast read hold -36.9 ps
  from hold buffers whose nets had no wire either. Each edited net is now
  estimated again on its own after the read. The first two rounds read their
  SPEF files the same way, so the clock nets that they edited were judged
  without wire;
* a cell that stays in place but whose pins change nets, as a pin swap
  leaves it, has those nets routed again (the first try missed seven);
* threshold-voltage swaps before any move work to a margin of their own,
  35 ps (``ECO_VT_MARGIN``).

The round swapped 128 cells to another flavour on sign-off's parasitics
(setup -1.7 to +13.9 ps), moved tile 7's clock buffer
``clock_tile_drive_911687`` toward its source (``ECO_SHIFT``, 30 um asked;
legalization left it 7.2 um from its old place), and repaired slew (44
buffers), setup with a 15 ps margin (11 buffers, 23 pin swaps) and hold with a
12 ps margin (212 buffers); 269 cells were legalized and 574 nets routed again
globally. The forecast on those global routes and sign-off's parasitics of the
rest: setup +26.2 ps, hold +6.9 ps, no pin over a slew or capacitance limit.

The detailed route of the touched nets alone (``flow/eco_route.tcl``,
``ECO_ROUTE=touched``) stopped four minutes into its first iteration with
``DRT-1231`` on the SE pin of ``u_ingest.dy_port_data[87]``, a flop that the
round had not touched, with no new cell within 2 um of it in its row or the
rows beside it. The router's pin access found access points for every pin
(``#stdCellPinNoAp = 0``, the same as in a full route), so the stop comes from
the routing of a net that keeps its wires, not from the placement. The route
of record (``make top-eco3-route ECO3_ROUTE=all``, twelve threads) cleared
every signal wire and routed each net along its guide, the untouched nets
along the guides of the second round's route: 46:47 minutes, 0 violations,
0 antenna violations.

Sign-off (``signoff run signoff/wge_top.toml -j 14 --record``, 21 minutes):
27 checks pass; ``electrical`` fails only because nothing fails under its
pending row any more, and ``slack`` is open:

=================  ==========================================================
Check              Figure (third round)
=================  ==========================================================
slack              setup +24.8 ps SS (``u_addrgen.next_rows_needed[15]``);
                   hold -17.7 ps FF, 64 endpoints (0.57 ns in all), every
                   one a short ``op_x`` path from ``g_feed[3]`` into tile 7
                   (register, one inverter, the tile's pin); the next hold
                   slacks +1.9 to +8.8 ps; TT hold +1.8 ps
electrical         pass: slew 311.4 ps SS at most (limit 320), capacitance
                   12.2 fF at most
clocks, ir         pass: port skew 34.2 ps SS, clock-pin slew 58.1 ps TT;
                   IR drop 1.82% VDD, 1.57% VSS
=================  ==========================================================

With the row ``wge_top:electrical`` taken out of ``signoff/pending``, a run of
those two checks alone (``signoff run signoff/wge_top.toml --only
electrical,slack -j 4 --out ...``) reads ``electrical`` PASS and ``slack`` OPEN
with the same figures.

Cell area 7,521 um2, 210.8 mW, 59,984 placed cells, SLVT 3.0%
(``scripts/check_vt_share.py``), scan 17 chains (``scripts/check_scan.py``),
IR drop summed over both levels 1.95% VDD and 1.72% VSS
(``scripts/check_ir_sum.py``), all pass. Flat timing (``scripts/check_flat_timing.py``):
setup -3.2 ps SS (-33.0 before), hold -25.3 ps FF, and E4 still 60.4 ps
after E3 at tile 7 at SS (62.3 at FF): the clock buffer did not reach its new
place, and its input wire from ``clkbuf_leaf_16_clk`` is still 76 um long.
At tile 7 the feed's operand paths leave a window of about 45 ps at FF
between the hold misses of ``op_x`` and the setup slack of ``op_dy`` (+63 ps
at SS), so an earlier tile clock would fit; no net of the tree near the
buffer arrives early enough (the nearest, ``clknet_leaf_16_clk`` itself, is
the one in use).

What the third round shows: with the untouched nets routed again along their
old guides, sign-off's slack moved by a few picoseconds from the forecast away
from tile 7 (hold +1.9 ps where the forecast read +6.9 ps); at tile 7 the
forecast's hold was at least 24 ps better than sign-off's, since the moved clock buffer's nets were estimated
alone (``est::estimate_parasitic_net`` gave ``clknet_leaf_16_clk`` 20.3 fF of
wire where its global route gives 28.4 fF) and the buffer did not reach the
place asked.

Fourth round, not finished
==========================

``make top-eco4`` repairs hold alone on the third round's layout with a 12 ps
margin. With the incremental router (``ECO_REROUTE=touched``) it stopped
three times: 122 nets of that layout keep guides that miss a pin (EST-0026,
named only after the router's first incremental pass), ``repair_design``
stopped on one of them (RSZ-0074), the global router routes no net that has
wires (a full global route routed 0 nets), and with ``repair_design`` left
out hold repair stopped with EST-0104. In its last form
(``ECO_REROUTE=guides``: repair on the placement estimate and sign-off's
parasitics, then the global router for the touched nets alone, whose wires
are cleared) the stage ran in two minutes: 115 hold endpoints, 34 buffers,
224 cells legalized, 397 nets to route again. The slack it printed after the
global route (setup +99.6 ps, hold -74.9 ps) does not agree with the repair's
own figures (+24.8 and +12.0 ps) and has not been traced. Its detailed route
(ten threads) was stopped unfinished, in its second iteration, to land this
session, so the round has no sign-off and the third round's layout stays the top of record.
