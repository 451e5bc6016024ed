===========================================================
ECO of 87e3a04 on the top flow's database of release 1.5
===========================================================

Release 1.5 (record ``release_3e33c2c``) failed two of the project's own
checks: the clock-tree check at SS, with 68.4 ps of register skew where one
leaf of ``u_shuffle.g_word[9]`` read 519.5 ps and the next leaves 509.3 ps,
and flat timing at tile 2, with E3 to E4 at 39.2 ps at FF. This run tried
the ECO of ``87e3a04`` (the late-edge pass of ``flow/eco_leaf_balance.tcl``
and the tile lead of ``flow/eco_tile_lead.tcl`` that may take a whole chain
out and reads its ``op_load`` figure as flat timing does) on the routed
database that the top's flow gave in the release 1.5 build, before the
release would be built again by one ``make signoff``. Its ECO ran on
2026-12-26 from 19:41 to 21:29 UTC and its checks until 21:55, in a scratch
build beside the first stages of that release build.

Set-up
------

The release 1.5 build keeps the top's ``5_route.odb`` but not the ``6_final``
files that its ECO read, which the ECO overwrote. A copy of that build's
flow folder took ``5_route.odb`` as ``6_1_fill.odb`` and ran the flow's
``do-6_report`` on twelve threads: its ``6_final.spef`` equals, past the
date line, the SS extraction that the release 1.5 ECO read
(``eco_spef/top/SS.spef``). Then ``make top-eco-final`` ran as
``make signoff`` runs it (four threads for the estimate and repair, twelve
for the route and reports).

Three earlier starts were stopped. The first set the late
edge against the earliest leaf (423.3 ps at SS, the X and dY port groups
before their ``ECO_CLOCK_PAD`` pads) with a window of 48 ps and planned 45
pad removals down to 488 ps; the second used the earliest 1% of the
registers, which the same groups set (424.2 ps), and was stopped as well.
The pass now trims to the latest leaf without pads instead. The test of
``9bc33ef`` legalized all 51,667 cells (the late-edge pass had overwritten
``flow/eco.tcl``'s global ``before``) and was stopped; ``87e3a04`` runs the
pass as a proc.

The ECO's view
--------------

=====================================  ======================  ======================
Figure (ECO's log)                     release 1.5 ECO         this run
=====================================  ======================  ======================
register spread before, SS / FF        110.6 / 79.1 ps         110.6 / 79.1 ps
gates / leaves changed                 22 / 72                 22 / 78
pads out / in (leaf balance)           135 / 33                141 / 31
late edge: pads taken out              --                      8
latest planned leaf, SS / FF           --                      507.3 / 306.8 ps
register spread after the edits        74.0 / 57.2 ps          62.3 / 44.0 ps
tile 2: pads out, foreseen             2 of 3, 33.6 ps         3 of 3, 26.3 ps
hold buffers in the repair             1,594 + 3               1,604 + 3
cells legalized / nets routed again    1,649 / 3,520           1,657 / 3,548
route, violations by iteration         17,599 ... 13, 0        17,213, 2,037, 1,245,
                                                               48, 10, 10, 0
touch-up swaps                         9                       0 (setup +4.68 ps,
                                                               hold +7.96 ps)
=====================================  ======================  ======================

The late edge took the single pad of the ``g_word[9]`` leaf (519.3 to
500.8 ps at SS, 317.1 to 306.8 ps at FF), that of ``clock_far_18`` (314.3 to
304.0 ps at FF) and six pads the leaf pass had added to ``g_word[8]``
leaves; the latest leaves left are those without pads of
``u_drain.u_word_gate``, ``u_addrgen.current_clk`` and the descriptor
groups, at 503 to 507 ps. The tile lead took all three pads of tiles 2 and
3 (behind the corner repeater of the L) and, with the ``op_load`` offsets,
the same counts as before at the other tiles.

Results
-------

``signoff run signoff/wge_top.toml --only parasitics,slack,clocks,routing -j 4``
(``SIGNOFF PARTIAL``, 4 passed), then the clock-tree check and flat timing
with the tile of the release 1.5 build:

=====================================  ======================  ======================
Figure                                 release 1.5             this run
=====================================  ======================  ======================
setup SS / hold FF / hold TT           +3.8 / +9.2 / +12.4 ps  +4.7 / +8.0 / +13.3 ps
port skew (SS, func) / clock-pin slew  25.6 / 45.2 ps          25.2 / 44.1 ps
routing markers, wire                  0, 725,369 um           0, 726,212 um
register skew, SS (limit 60 ps)        68.4 ps                 57.0 ps, pass
register skew, FF (limit 40 ps)        53.6 ps                 49.0 ps, fail
hold buffers (limit 1 a flop)          9,605, 1.02 a flop      9,615, 1.02 a flop, fail
E3 to E4, clock-tree check, SS / FF    -9.2..+27.1 /           -12.4..+8.9 /
                                       -0.2..+23.5 ps          -2.7..+15.9 ps
flat E3 to E4, worst SS / FF           26.4 / 39.2 ps, tile 2  7.3 (tile 8) /
                                                               28.6 ps (tile 2), pass
flat setup SS / hold FF                +3.8 / +5.7 ps          +4.7 / +2.5 ps
=====================================  ======================  ======================

The latest registers at SS are those of ``u_addrgen.g_next[9]`` and
``u_drain.g_descriptor[28]`` at 507.9 ps; the earliest are the X and dY
beat registers of the ingest at 450.9 ps, early on purpose for port skew.
So the register skew at SS is now set by the padless late groups and the
port groups, 57.0 ps, 3 ps within the limit; tile 2's E3 to E4 at FF,
28.6 ps, is 1.4 ps within it. The skew at FF and the hold buffers a flop
still fail, as in every release. The run was judged only on these checks;
its DRC, LVS, IR drop and power were not run. Since the flow's stages repeat
exactly at a fixed thread count, the release build's ECO on the same flow
database should give the same layout.
