=====================================
Leaf balance of the top's clock tree
=====================================

The release build's top (``make signoff`` at ``ba01d98``, record
``release_1_0``) keeps the clock-tree misses of the rebuilt top: the
registers' skew at the tree is 110.8 ps at SS and 81.6 ps at FF against 60
and 40 ps, and the group balance at FF leaves E3 to E4 at -12.3 to +15.4 ps
at SS. This record finds the cause of the skew inside the groups and judges
a fix at the tree and at global route, on the release build's own
``3_place.odb`` and tile views.

Cause
-----

``scripts/clock_paths.tcl`` lists every leaf net of the tree with the mean
arrival of its registers and the path from the port. On the tree builder's
result alone (before ``clock.tcl``), the ungated register tree's leaves
spread over 64.2 ps at FF and 84.7 ps at SS. The tree builder stops its
H-tree when a branch has at most 15 sinks, and the sinks here are the leaf
buffers of its sink clusters. In the sparse L, the clusters that a last-level
branch collects lie far apart, so the last-level net carries most of the
spread. The latest leaf at FF::

   clkbuf_4_0_0_clk_regs   in 148.5 out 165.4  loads  2  hpwl  30.2 um
   clkbuf_5_1_0_clk_regs   in 168.7 out 187.2  loads 13  hpwl 113.8 um
   clkbuf_leaf_1_clk_regs  in 224.7 out 253.6  loads 14  hpwl  10.7 um

37.5 ps of wire lies between the last-level buffer's output and this leaf's
input. The group balance pads whole groups at their heads, so it cannot
reach this spread. Two of the tree builder's own options were tried on the
same placement (four threads): ``-balance_levels -sink_clustering_levels 2``
gave the same tree, and ``-sink_clustering_size 10
-sink_clustering_max_diameter 20`` spread the ungated leaves further (86.5 ps
at FF).

Fix
---

``clock.tcl`` now pads the leaves inside each group before it balances the
groups. A tree buffer that drives registers and further tree buffers first
hands its registers to a buffer of their own, since a pad in front of it
would delay its whole subtree. Each leaf then takes the number of
``BUFx2`` pads that leaves the smaller error against its group's latest
leaf, with the errors at SS and FF weighed by the corners' skew limits (60
and 40 ps), because a leaf's lag is mostly wire and a pad is a cell, which
scale differently between the corners. The tile leads are counted the same
way, for both corners, and the register tree is delayed when the latest
tile is late at either corner. The groups stay balanced at FF, where hold
is checked.

A first version also balanced the groups for both corners. It cut the skew
to 94.4 ps at SS and 70.6 ps at FF, but left the groups up to 18 ps apart at
FF, and hold repair at the tree rose from 8,339 to 9,254 buffers, so the
group balance stays at FF.

Results at the tree
-------------------

``scripts/check_clock_tree.py --estimate`` on the tree before hold repair
(the release's ``4_1_cts.odb`` for the first column):

==============================  ==================  ==================
Figure                          release             leaf balance
==============================  ==================  ==================
register skew, SS               110.8 ps            91.0 ps
register skew, FF               81.6 ps             63.0 ps
ungated registers, SS           108.9 ps            32.3 ps
ungated registers, FF           81.6 ps             17.4 ps
E3 to E4, SS                    -12.3 to +15.4 ps   +2.8 to +13.8 ps
E3 to E4, FF                    -4.3 to +2.2 ps     0.0 to +6.2 ps
==============================  ==================  ==================

After hold repair at the tree (``4_1_cts.odb`` of each, four and six
threads), the leaf balance reads 84.2 ps at SS and 61.4 ps at FF, and needs
more hold buffers, not fewer:

==============================  ==================  ==================
Hold buffers at the tree        release             leaf balance
==============================  ==================  ==================
scan ``SI`` pins                724                 1,413
``D`` and ``SE`` pins           6,755               6,688
memory inputs                   90                  0
other and several               770                 761
total                           8,339               8,862
==============================  ==================  ==================

The ``SI`` repairs double because a pad lengthens the part of the clock path
that launch and capture do not share. Two flops of one chain on two leaves
of one last-level net shared everything but a few micrometres of wire, and
now the padded leaf's pads count with the early derate against the other's
wire with the late one. The chains are cut by gate before the tree, so they
still cross leaves. Ordering each chain by leaf after the tree is the
remedy that goes with the leaf balance.

Without the port groups, which lead by 30 ps at FF on purpose, and one
register of ``u_ingest`` at 307.5 ps, the registers at FF lie within
45.7 ps. The specification counts the leads into the skew limit, so the
40 ps at FF cannot be met while the port groups lead by 30 ps.

Scan chains ordered by leaf
---------------------------

``flow/scan_leaf_order.tcl`` runs at the end of ``clock.tcl`` with
``SCAN_LEAF_ORDER``, before hold repair. It walks each chain from its scan
input, keeps the tiles' chain segments, the chain ends and every
synchronizer pair where they are, and keeps the order of the clock gates
that the stitch gave. Inside each gate's run it puts the flops of one leaf
together and the leaves in a short path by their centres, then reconnects
only ``SI`` pins and walks every chain again to confirm the order. A first
version that ignored the gates made the worst ``SI`` hold slack 40 ps
worse, since it interleaved groups that differ on purpose, such as the port
groups. In the flow's log::

   scan order: scan_in[0], 3123 flops in 4 segments, leaf changes 259 to 66, gate changes 6 to 6, wire 2524 to 2101 um

Over the seventeen chains the changes of leaf from one flop to the next fall
from 3,738 to 1,026. ``scripts/check_scan.py`` passes on the globally
routed database of the probe below (``SCAN PASS: 17 chains shift with the
length and polarity of the database``), and it failed on a copy of a
reordered tree with the ``SI`` nets of two flops swapped (37 flops on no
chain).

Results at global route
-----------------------

Both steps were carried through the tree stage and global route (``make
top-cts`` and ``top-grt`` with ``CLOCK_LEAF_BALANCE=1 SCAN_LEAF_ORDER=1``,
four and six threads, the release's placement and tile views) and judged
with the same check on ``4_1_cts.odb`` and ``5_1_grt.odb``. The middle column
is the leaf balance alone.

==============================  ==================  ==================  ==================
Figure                          release             leaf balance        with leaf order
==============================  ==================  ==================  ==================
register skew at the tree       110.8 / 81.6 ps     84.2 / 61.4 ps      90.4 / 62.4 ps
hold buffers at the tree        8,339               8,862               7,837
register skew, SS / FF          111.3 / 81.8 ps     85.1 / 61.8 ps      90.8 / 62.6 ps
E3 to E4, SS                    -12.2 to +15.9 ps   +1.6 to +16.7 ps    +2.0 to +18.1 ps
E3 to E4, FF                    -4.4 to +2.4 ps     -0.6 to +7.7 ps     -0.5 to +8.3 ps
hold buffers (``SI`` pins)      9,501 (891)         10,172 (1,553)      9,036 (408)
hold buffers a flop             1.09                1.16                1.03
setup after repair              +0.126 ps           +0.420 ps           +0.402 ps
global-route overflow           0                   0                   0
==============================  ==================  ==================  ==================

The skew figures at the tree are after its hold repair; all figures except
the release's come from the placement estimate. Together the two steps take
about a fifth off the skew at both corners, keep E3 to E4 inside 30 ps at
both corners before routing, and cut the ``SI`` hold buffers by half against
the release, but the hold repair after global route still needs 283
buffers more than one a flop. Neither step was routed. The skew limit at FF
also needs a decision: with the port groups 30 ps early by design, 40 ps
leaves 10 ps for everything else.

The probes ran from commit ``ba01d98`` with the clock script in its leaf
balance form. That form and the chain order are in ``flow/wge_top/clock.tcl``
behind ``CLOCK_LEAF_BALANCE`` and ``SCAN_LEAF_ORDER``, both off in the flow's
settings. With both off, the clock stage's log on the release placement is
line for line that of the release (162 lines).
