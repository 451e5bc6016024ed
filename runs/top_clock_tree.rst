=========================================
Top clock tree from the data flow
=========================================

The top of record needed 14,750 hold buffers after its tree and 22,731 in
the routed database, 2.6 a flop. The tree builder treats the clock gates
like macros and puts them with the tiles on a shallow early tree, and the
ungated registers on a deeper one. The gated groups of that tree arrived
anywhere from 343 to 461 ps at SS against 411 to 443 ps for the ungated
registers (group means, ``4_cts.odb`` of the record). The tree was redesigned
in ``flow/wge_top/clock_sinks.tcl`` and ``flow/wge_top/clock.tcl`` as the
specification's Clock tree section describes, and judged at the tree, one
change at a time, on the record's netlist and placement.

Steps
-----

Each probe ran the tree stage (``cts.tcl`` with the project's hooks, four
threads) on the record's ``3_place.odb``. Hold figures are endpoints with
negative hold slack at FF before repair, placement parasitics, no margin.

=============================================  ==============================  =========================
Probe                                          Result                          Hold
=============================================  ==============================  =========================
tiles off the tree, no padding                 gated groups 299 to 410 ps SS   --
groups padded to one mean at SS                repair stopped at its limit     9,809 buffers, RSZ-0060
\+ tile branch, memories and port groups early  4,766 violators (SI 2,506,      repair stopped, 9,812
                                               D 2,256, memory 4)
groups balanced at FF instead                  4,333 violators (SI 2,381,      repair stopped, 9,802
                                               D 1,950, memory 2)
\+ chains grouped by clock gate (new            2,092 violators (SI 124,        7,080 buffers
placement, four threads)                       D 1,966)
=============================================  ==============================  =========================

Two findings decided the design. First, the memories' views ask 50 ps of
hold, and 566 memory inputs missed hold until the memories were clocked
early. Second, most of the remaining misses were ``SI`` paths: the chains
were cut from a serpentine of all flops, so consecutive flops often sat in
different gate groups, whose clock paths part at the port and carry the
derate of both (``u_shuffle.g_word[6].word[63]`` to
``g_feed[3].u_feed.op_x[57]``, -55.0 ps at FF). Grouping the chains by gate
(``SCAN_GROUP_BY_GATE`` in ``flow/scan_stitch.tcl``) cut the ``SI`` misses
from 2,381 to 124.

The first tile branch came out 35.7 ps late at FF on pair 5, whose leg has a
corner repeater. The clock script now pads the two tree roots on the port's
net until the slowest tile meets its lead, then pads each early tile.

The remaining ``D`` misses are mostly the registers that capture X and dY
from the ports, and the registers after them: the port budgets count from
the registers' mean, with a minimum input delay of zero.

Feed registers
--------------

The floorplan check counted pair 3's feed register 145 um from its pins.
Synthesis merges the six pairs' identical ``op_dy`` registers into one set of
128 under ``g_feed[3]``, which drives all twelve tiles and stands near the dY
banks. The check now leaves out the 132 feed cells that reach another pair's
tiles and reports their number. Every pair's own feed cells then lie within
60 um of its pins, in the record and in the new build; the check was seen to
fail on a copy with pair 1's feed cells moved 150 um east.

First build
-----------

``make top-final NUM_CORES=8`` from synthesis at commit ``51da5bd``
(variant ``base``):

=====================================  ==================  ==================
Figure                                 record              first build
=====================================  ==================  ==================
hold buffers after the tree            14,750              8,339
hold buffers after global route        1,859               1,162
hold buffers in the database           16,609 (route),     9,501, 1.09 a flop
                                       22,731 (ECO 3)
E3 to E4 at the tree, SS               -11.3 to +11.2 ps   -12.2 to +15.9 ps
E3 to E4 at the tree, FF               -1.6 to +16.3 ps    -4.4 to +2.4 ps
register skew at global route, SS      --                  111.3 ps
register skew at global route, FF      --                  81.8 ps
setup after global-route repair        -10.6 ps            +0.1 ps
global-route overflow                  0                   0
cells after global route               --                  46,894
=====================================  ==================  ==================

The tree and global-route figures are from ``scripts/check_clock_tree.py
--estimate`` on ``5_1_grt.odb`` and from the flow logs. Hold repair after
global routing runs in several passes, and its closing line (``RSZ-0032
Inserted 191 hold buffers``) counts the last pass alone; the database holds
1,162 more instances named ``hold*`` than after the tree. The worst hold
endpoints there were the feed registers of pair 1 (``tile_drain_data`` and
``op_x``, -25.0 ps at FF before repair). The target of one hold buffer a flop
(8,753) is missed by 748. The memories stayed 9 to
36 ps later than their goal at FF (``4_1_cts.log``), since two levels up the
register tree did not give them their full lead. The register skew misses
the specification's 60 ps SS and 40 ps FF: the tree builder's leaves inside
the ungated tree range from 238 to 320 ps at FF (``u_drain.u_add_high``
registers latest).

Routed and signed off before the ECO
------------------------------------

The detailed route ended with one violation (``Metal Spacing`` on M2) after
68 minutes on eight threads; the whole ``make top-final`` took 6,407 s.
Sign-off of that layout (``signoff run signoff/wge_top.toml -j 8 --out
build/signoff/wge_top_final``)::

   SIGNOFF FAIL wge_top (not signed off): 24 passed; failed: routing, ir, clocks, electrical, record; open: slack
   fail setup/func/SS: -0.039 ns, u_shuffle.lane_b_select_e1[0]$_DFF_P_/QN to u_shuffle.g_word[7].word[53]$_DFF_P_/D; 21 of 21090 endpoints miss
   fail hold/func/FF: -0.022122 ns, u_shuffle.g_word[5].word[0]$_DFF_P_/QN to u_shuffle.g_word[4].word[5]$_DFF_P_/SI; 33 of 21082 endpoints miss
   fail slew/func/SS: 14 pins over; worst g_tile[7].u_tile/op_dy[10] 0.6301 ns (at most 0.32)
   fail slew/func/TT: 130.56 ps (at most 60), u_shuffle.g_word[7].word[26]$_DFF_P_/CLK; 60 of 8753 pins over
   fail port_skew/func/FF/clk: 0.048138 ns (at most 0.04445), u_drain.u_add_high.core.out_result[12]$_SDFF_PP0_/CLK; 3 of 662 port registers over
   fail drop/VSS: 2.0424 % (at most 2), 14.3 mV at clock_memory_10
   fail rules/Metal_Spacing/M2: 1, dw_data[21] and obstruction at 192.233 199.953 um

The clock-tree check on that layout with sign-off's extraction
(``build/clock_report/final.out``):

==============================  =================  =================
Figure                          SS                 FF
==============================  =================  =================
register arrival                378.5 to 522.7 ps  228.4 to 340.2 ps
register skew (limit 60 / 40)   144.2 ps           111.8 ps
memories                        372.2 to 412.1 ps  223.2 to 254.5 ps
E3 to E4, twelve tiles          -11.5 to +46.9 ps  -16.1 to +22.0 ps
hold buffers                    9,501 (SI 891, D and SE 7,675, memory inputs 90)
==============================  =================  =================

Three causes stand out. The leaves of the tree builder's register tree
spread by more than 100 ps, which the group balance does not touch: the
adder registers of ``u_drain`` arrive last and break the port skew, and the
spread feeds the ``D`` hold repair. The lead, set at FF, drifts at SS by up
to 47 ps at tiles 8 and 9, the case that row C2 of the clock-tree review
works through. The ``op_dy`` register set, one for all twelve tiles, drives
wires of 630 ps slew to tiles 6 and 7 once routed, and the gated leaf of
``u_shuffle.g_word[7]`` reads 130.6 ps of clock slew. The one ECO stage
(``make top-eco-final``, in variant ``eco``) was started on this layout; the
leaf skew and the SS drift are not among the moves it makes.

.. image:: ../doc/images/wge_top_rebuilt.png
   :width: 400

The picture of the rebuilt top's GDS before its ECO was made with
``scripts/layout_picture.py build/flow/results/asap7/wge_top/base/6_final.gds
doc/images/wge_top_rebuilt.png``.

Flat timing of the rebuilt top with all twelve tiles, on sign-off's netlists
and parasitics of both levels (``runs/top_clock_tree_flat.txt``):

===================================  ====================  ====================
Figure                               top of record         rebuilt, before ECO
===================================  ====================  ====================
setup WNS, SS                        -3.2 ps               -59.6 ps
hold WNS, FF                         -25.3 ps              -22.1 ps
E3 to E4, SS                         -20.3 to +60.4 ps     -26.9 to +61.3 ps
E3 to E4, FF                         -19.8 to +62.3 ps     -34.5 to +33.2 ps
tiles over 30 ps                     tile 7                tiles 2, 8, 9
===================================  ====================  ====================

Flat timing puts E3 at the registers that launch each tile's operands, where
the clock-tree check takes the mean of the pair's feed registers, so the two
differ by up to 34 ps at pair 4.
