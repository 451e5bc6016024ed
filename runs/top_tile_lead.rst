============================================
The top's clock set again on routed wires
============================================

Release 1.2 (``make signoff`` at ``6abb23e``, record ``release_6abb23e``)
signs off at both levels, but the project's clock-tree and flat-timing checks
fail: the top's registers read 129.9 ps of skew at SS and 106.3 ps at FF
(limits 60 and 40 ps), E3 to E4 reads -33.6 to +41.2 ps at SS in the clock
script and up to +46.1 ps at SS and +30.2 ps at FF in flat timing (limit
30 ps), and the top carries 12,088 hold buffers, 1.28 a flop. Three
attempts at the tree itself (records ``top_clock_tree``,
``top_leaf_balance``, ``top_closure``) had not closed these classes. This
record finds where the tree loses its balance, and moves the last balancing
step to the routed database, as a fourth attempt.

Cause
-----

The clock stage balances the tree on the placement estimate
(``flow/wge_top/clock.tcl``), and on that estimate it is nearly balanced.
``scripts/check_clock_tree.py --estimate`` (``make check-clock-tree-cts``)
on the clock stage's database of the release 1.2 run, and the same script on
the routed database with sign-off's parasitics (the run's own check):

===================================  =======================  =======================
Figure                               clock stage, estimate    routed, sign-off SPEF
===================================  =======================  =======================
register skew SS / FF                65.9 / 40.5 ps           129.9 / 106.3 ps
ungated registers, skew SS / FF      26.8 / 19.4 ps           118.0 / 103.6 ps
E3 to E4, SS                         -8.5 to +19.8 ps         -33.6 to +41.2 ps
E3 to E4, FF                         +0.5 to +11.3 ps         -26.7 to +23.4 ps
hold buffers                         8,933 (0.95 a flop)      12,088 (1.28 a flop)
===================================  =======================  =======================

``scripts/clock_leaf_delta.py`` compares the two reads leaf by leaf
(``runs/top_tile_lead_leaves.txt``): over the 963 leaves of 9,196
registers, the routed leaves arrive from -31.0 to +88.3 ps against the
estimate at SS, and from -17.7 to +79.1 ps at FF. The same script on the
routed database read on the placement estimate gives the same moves
(-31.0 to +88.3 ps), so the cells did not move: the moves are the wires.
The latest leaf, ``clkbuf_leaf_65_clk_regs`` (the ``u_addrgen`` dY bank
address and 14 bits of ``g_feed[0].op_dy``), hangs on a 13-load tree net
whose routed wire reads 40.6 fF where the estimate reads 28.4 fF; its driver
takes 97.8 ps instead of 55.7 ps and the first pad behind it 91.8 ps
instead of 40.7 ps. A tree balanced to a few picoseconds on the estimate
therefore spreads by over 100 ps once routed, and the hold repair of the
clock stage (8,933 buffers, on the estimate) no longer fits the routed
clock, so the ECO adds another 3,155.

The spread is not a matter of wire length alone: a leaf's lag in wire is the
same number of picoseconds at SS and FF (both extraction corners use one
rules file), while a pad's delay at SS is 1.8 times that at FF. A pad count
that balances one corner leaves a wire-late leaf off at the other.

Fix
---

The ECO stage (``make top-eco-final``) now sets the clock again on the
routed database's extraction before any repair:

* ``flow/eco_leaf_balance.tcl`` (``ECO_LEAF_BALANCE=1``): each leaf buffer
  that drives registers alone is compared with the median of its group's
  leaves (the group is the clock gate above it, or the ungated register
  tree) at SS and FF; pads are taken out of the chain in front of the leaf
  or added to it, the count with the smaller error weighed by the corners'
  skew limits. The first pad of a chain stays and a leaf without pads gets
  none, so the tree net above keeps its pins and its routed wire: changed,
  it would be judged on its placement estimate, the very estimate that reads
  it 42 ps fast.
* ``flow/eco_tile_lead.tcl`` (``ECO_TILE_LEAD=1``): each tile's offset is
  read at SS and FF against two references, the mean of its pair's feed
  registers (as the clock script reads E3) and the register that launches
  its ``op_load`` pin (the path that flat timing reads), with the leaf
  balance's expected shifts; pads are taken out of the chain in front of
  the tile's driver or added to it, the count with the smallest of the four
  offsets' largest magnitude. A pad's delay is read from the chains' inner
  pads on the routed database: 18.5 ps at SS and 10.3 ps at FF.

The edited nets are estimated again and routed with the ECO's other
changes; the hold and setup repair then works on the rebalanced clock.

Dry runs
--------

Both dry runs took the release 1.2 run's databases in a scratch build
folder, ran ``flow/eco.tcl`` with the settings of ``make top-eco-final``
and ``ECO_DRY_RUN=1`` at four threads, and stopped after the global route of
the touched nets; figures after the edits are on the ECO's view (extracted
wires, the edited nets on their placement estimate).

A. The first ECO, on the routed database before any ECO, rebuilt by the
flow's finish stage from that run's ``5_route.odb`` (the same database that
the release 1.2 ECO started from):

=======================================  ======================  ======================
Figure (ECO's view)                      release 1.2's ECO       dry run A
=======================================  ======================  ======================
register spread before, SS / FF          --                      150.6 / 124.2 ps
leaves changed (pads out / in)           --                      116 (206 / 13)
tiles changed                            --                      8 of 12
register spread after the edits          --                      64.2 / 74.4 ps
tile offsets after the edits, SS / FF    --                      -14.0..+9.5 /
                                                                 -7.6..+9.1 ps
hold before the repair (FF)              -83.1 ps                -46.7 ps
hold endpoints found                     1,864                   1,813
hold buffers after the repair            12,088 (1.28 a flop)    11,065 (1.18 a flop)
cells legalized / nets routed again      3,204 / 5,900           2,194 / 4,581
=======================================  ======================  ======================

B. A second ECO on the routed database of record (after release 1.2's
ECO), to see the edits alone: 108 leaves changed (180 pads out, 15 in),
the register spread from 129.8 / 106.3 ps to 60.1 / 67.1 ps, and the tile
offsets from up to +45.9 ps to -13.1..+15.3 ps.

The spread that is left sits mostly at FF: a leaf late by wire is brought
back at SS by pads that give only 10 ps each at FF, and the first pad of
every chain stays. ``clkbuf_leaf_65_clk_regs`` keeps one of its five pads
and reads about +47 ps at FF after the edits.

Where the clock stage's hold buffers go
---------------------------------------

Even on its own estimate, the clock stage puts 8,933 hold buffers (0.95 a
flop), so the limit of one a flop cannot be met by the ECO's share alone.
``scripts/hold_buffer_paths.tcl`` follows each of them to the register or
macro inputs it feeds and classes the worst hold path through each input,
on the clock stage's database of the release 1.2 run at FF, with the SDC's
derates and ``scan_en`` free, as the stage's repair saw it
(``runs/top_tile_lead_hold.txt``). Of 5,877 inputs, 5,654 have a hold path:

==========================================  ===========
Path                                        inputs
==========================================  ===========
between two clock groups (D, SI)            3,066
from an input port (SE from ``scan_en``)    1,070
from an input port (D, SI, enables)         631
inside one clock group (SI, D)              515
into a memory or tile, or out of one        372
==========================================  ===========

Most run between two groups, such as the X write registers behind
``u_ingest.u_x_write_gate`` into the X bank data registers behind
``u_addrgen.u_x_data_gate`` (257 inputs), or the ``u_shuffle`` words into
the ungated feed registers. Each clock gate has a subtree of its own from the
port, so two groups share only the first two tree buffers, and the 5% derate
applies to almost the whole clock path on both sides. On
``u_ingest.x_write_data[256]`` to ``u_addrgen.xbank_write_data[0]`` the
launch clock reads 291.1 ps and the capture clock 328.6 ps with derates, the
reconvergence credit is 7.5 ps, and clock-to-output plus an inverter give
48.5 ps: without its one hold buffer (15.3 ps) the path has 5.7 ps of slack
against the flow's 10 ps margin. A tree whose groups part later would earn
more of that credit back; that is a change to the tree's plan, not tried
here.

The skew limit and the leads
----------------------------

The specification's skew limit counts the deliberate leads (Clock tree,
Registers and clock gates): the port groups lead by 30 ps at FF, which the
pads stretch to about 54 ps at SS, so the 60 ps limit at SS leaves about
6 ps for everything else, and the 40 ps at FF about 10 ps. The clock stage's
own estimate reads 65.9 and 40.5 ps. The limit is the specification's and
stays; the conflict is listed in ``signoff/pending``.

Release run
-----------

The ECO with both steps ran in ``make signoff`` from commit ``6100a76``
(record ``release_6100a76``), and did exactly what dry run A had done.
Read by the project's checks on sign-off's parasitics:

=====================================  ======================  ======================
Figure                                 release 1.2             release 1.3
=====================================  ======================  ======================
register skew SS / FF                  129.9 / 106.3 ps        59.2 / 64.1 ps
E3 to E4, clock script, SS             -33.6 to +41.2 ps       -7.8 to +12.4 ps
E3 to E4, clock script, FF             -26.7 to +23.4 ps       -6.8 to +11.1 ps
E3 to E4, flat timing, SS              -3.1 to +46.1 ps        -5.2 to +20.9 ps
E3 to E4, flat timing, FF              -6.3 to +30.2 ps        -1.0 to +13.3 ps
flat setup SS / hold FF                +3.7 / +0.6 ps          +11.5 / +4.1 ps
hold buffers                           12,088 (1.28 a flop)    11,065 (1.18 a flop)
sign-off setup SS / hold FF            +3.7 / +0.6 ps          +11.5 / +5.7 ps
=====================================  ======================  ======================

Flat timing passes, and with it the E3 to E4 class (review row R8). The
register skew passes at SS. At FF it fails on one leaf: the ten latest
registers all hang on ``clkbuf_leaf_65_clk_regs`` (353.5 ps against a mean
of 305.1 ps), which kept its first pad, while the gated registers alone
read 32.7 ps. Bringing that leaf back needs its tree net changed, which this
step leaves alone on purpose. The hold buffers stay over one a flop, as the
clock stage's share alone predicted.
