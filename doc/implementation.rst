=====================================
Aeolian-WGE implementation
=====================================

The tile ``wge_tile`` is hardened once and placed twelve times in the top
``wge_top``, an L whose notch holds the cluster router. Both levels are built
on OpenROAD-flow-scripts (ORFS) with the ASAP7 kit. Each level has its own
flow folder (``flow/wge_tile``, ``flow/wge_top``) with a ``config.mk`` and the
Tcl hooks that ORFS sources at each stage. Settings shared by both levels are
in ``flow/common.mk``, and the scan, view and ECO scripts in ``flow/`` serve
both levels. Constraints are in ``constraints/``, one file per level and mode.
The top-level ``Makefile`` drives every step, and all output goes to
``build/flow``.

Measured figures come from the runs listed in ``runs/``. Figures that rest on
the typical-only memory models or on the tile's placed abstract are
estimates.

Flow
====

=======================  =============================================  ====================================================
Stage                    Hook                                           File
=======================  =============================================  ====================================================
every stage              layer RC, clock wire RC                        ``flow/<level>/setup.tcl``
floorplan, before        outline from the synthesized netlist           ``flow/<level>/floorplan.tcl``
floorplan                pins                                           ``flow/<level>/pins.tcl``
floorplan, after         scan flops swapped in                          ``flow/scan_insert.tcl``
macro placement          tiles, memories, channel blockages (top)       ``flow/wge_top/macros.tcl``
power grid               grid                                           ``flow/<level>/pdn.tcl``
global placement, after  scan chains stitched by location               ``flow/scan_stitch.tcl``
clock tree, before       memory clock pins detached (top)               ``flow/wge_top/clock_sinks.tcl``
clock tree, after        constraints read again, repair                 ``flow/<level>/clock.tcl``
timing views             abstract LEF, one Liberty view a session       ``flow/views.tcl``
ECO                      repair round on the routed database            ``flow/eco.tcl``
ECO, clock               leaves and tile leads on routed wires          ``flow/eco_leaf_balance.tcl``, ``flow/eco_tile_lead.tcl``
ECO, fast corner         shorter of routed and estimated wire           ``flow/eco_estimate.tcl``, ``flow/spef_min_nets.py``
ECO, after its route     flavour swaps on the route's extraction        ``flow/eco_swap.tcl``
=======================  =============================================  ====================================================

The main targets are ``make tile-synth``, ``tile-floorplan``, ``tile-gp``
(through global placement), ``tile-place``, ``tile-cts``, ``tile-grt``
(global route and its repair, to judge before detailed routing), ``tile-route``,
``tile-final`` and ``tile-abstract``, and the same with the ``top-`` prefix.
``tile-abstract-placed`` writes the tile's views from its placed database, so
that the top can be placed before the tile is routed.
``make lanes`` synthesizes the tile at LANES 3, 4 and 5 as separate variants.
``make check-floorplan-tile`` and ``check-floorplan-top`` hold the placed
database to the rules of this document (``scripts/check_floorplan.tcl``).
``NUM_CORES`` defaults to 4.

The platform's own ``DONT_USE_CELLS`` list is set inside the platform
configuration, so the Makefile passes the complete list on make's command
line. It adds ``DFFHQx4`` to the platform's list because Yosys otherwise maps
every flop to it, and it has no scan twin.

Synthesis
---------

Synthesis runs at the slow corner (``CORNER = WC``) with LVT and SLVT cells,
LVT first so that flops and clock buffers are LVT. The adder map is empty and
``SYNTH_ARGS`` is ``-noabc``, so ABC maps the whole datapath against the
889 ps period instead of the platform's ripple full adders, and ``ABC_AREA``
is 1, which selects ORFS's script that maps for delay. The RTL instantiates
its own clock gates through ``wge_clock_gate``, so no clock gating is
inferred.

The tile synthesizes as follows at each value of LANES, with these settings:

======  ======  ===========  =====  ===========  =====
LANES   Cells   Area (um2)   Flops  Clock gates  SLVT
======  ======  ===========  =====  ===========  =====
3       13,644  1,762        2,631  48           5.7%
4       18,150  2,334        3,452  64           6.0%
5       22,440  2,881        4,274  80           6.1%
======  ======  ===========  =====  ===========  =====

LANES 4 gives about 18,000 cells, under the 27,000 of the plan, so the tile
is smaller than planned and every size below follows from the measured
figure. The ABC script was chosen on the tile at LANES 4, on one earlier
version of the RTL, at global placement:

==================  ================  ===========
Figure              default script    ABC_AREA 1
==================  ================  ===========
cells               15,084            19,072
area (um2)          2,045             2,357
SLVT share          11.7%             14.5%
setup WNS, slow     -139 ps           -38 ps
setup TNS, slow     -34.8 ns          -3.0 ns
==================  ================  ===========

Timing corners
--------------

The flow carries two corners in every session: ``slow`` (SS, 0.63 V, 100 C)
and ``fast`` (FF, 0.77 V, 0 C), each with its Liberty set and the memories'
typical views. The clock tree is estimated on M5 (19 ohm/um) instead of the
platform's average of 51 ohm/um. At the top, M8 and M9 get the extraction
rules' resistance so that the drop analysis can run.

Constraints
===========

Times are in ps and loads in fF. Each level has one file per mode:

==================================  ======  ==================================
File                                Mode    Scan enable
==================================  ======  ==================================
``constraints/wge_tile_func.sdc``   func    held at 0
``constraints/wge_tile_shift.sdc``  shift   timed, 3 ns, clock at 10 ns
``constraints/wge_top_func.sdc``    func    held at 0
``constraints/wge_top_shift.sdc``   shift   timed, 3 ns, both clocks at 10 ns
==================================  ======  ==================================

The flow reads the functional file and releases ``scan_en`` after the
floorplan and again after the clock tree is built, so hold repair covers the
shift paths too. For setup the flow gives the shift paths (from ``scan_en``
and into every SI and tile ``scan_in`` pin) 11 compute cycles, 9.8 ns of the
10 ns shift period, with hold at the same edge. These multicycle paths exist
only in the flow's own constraint files. Sign-off reads the mode files. The
functional files hold ``scan_en`` at 0. The shift files time it like the other
tester inputs, 3 ns after the shift edge of ``clk``. At the top its pins on the
``ring_clk`` side are held at 1 in shift mode and not timed (Top exceptions).

Every file sets 5% derates early and late on cells and nets. The top derates
the memories a further 10% because their models are typical only. Both top
files set a 320 ps slew limit on the whole design, the kit's own Liberty limit:
the tiles' views give their input pins none, so without it neither the flow's
repair nor sign-off held the wires into the tiles, and the probe of record
``top_probe`` read up to 1,680 ps of slew at a tile's ``scan_in`` pin. Port delays
count from the mean clock arrival at the registers (``at_mean_arrival``), so
the constraints are read again once the tree is built.

Tile port budgets
-----------------

Every operand, drain and reset input of the tile goes straight into a flop,
and ``drain_valid`` and ``drain_data`` come straight from flops. On the other
side of each port is a feed register of the top, at most 300 um away. The 862
ps left of the period after the 27 ps setup uncertainty are split as follows.

==========================  ======  ====================================================
Part                        Budget  Content
==========================  ======  ====================================================
inside the tile             262 ps  pin to flop, under 60 um with two buffers, and setup
outside the tile            600 ps  feed register clock to output (53 to 68 ps at SS),
                                    300 um of buffered wire, 30 ps of E3 to E4 skew
==========================  ======  ====================================================

So every functional input has an input delay of 600 ps and every output an
output delay of 600 ps. The minimum delays are 0. At FF the feed register's
clock to output is at least 27 ps, which with the wire covers the 30 ps skew
allowance between E3 and E4, and the tile's own inputs then meet hold with no
outside delay. Hold across the boundary is checked flat, at FF, for all twelve
tiles. The driver is a ``BUFx4`` and the load 5 fF, the input of the top's
first repeater and about 20 um of wire. In shift mode every port gets 30% of
the 10 ns period. The tile's sign-off configuration states these budgets.

Top exceptions
--------------

==================================  ==========================================================
Exception                           Reason
==================================  ==========================================================
``set_max_delay 889`` from reset    ``rst_n`` and ``ring_rst_n`` are asynchronous and reach
pins, no hold check                 only the first stage of their synchronizers
``set_max_delay 889`` between       the clocks are asynchronous, every crossing is a
``clk`` and ``ring_clk``, no hold   synchronizer or held data qualified by one
``set_case_analysis 0`` on          functional mode holds it at 0
``scan_en``
``set_case_analysis 1`` on the      shift mode; seen from ``ring_clk``, the tester's ``clk``
SE pins of the ``ring_clk`` flops   edge on ``scan_en`` is a crossing, which sign-off bounds
and the ring clock gates' test      at 889 ps, and a second reference from ``ring_clk``
enables                             would make crossings into every ``clk`` pin
==================================  ==========================================================

Tile floorplan
==============

The outline is a square at 60% starting utilization. The floorplan hook
measures the synthesized netlist with every flop counted as its scan twin
(``DFFHQNx1`` 0.292 um2, ``SDFHx1`` 0.365 um2), because the swap follows
immediately. The core side is the square root of that area over 0.60, rounded
to a multiple of 2.16 um, which is 8 rows, 40 sites and 45 tracks of M4 and M5,
so a mirrored copy stays on the same grid. A margin of 1.08 um surrounds the
core.

The north edge must also hold every signal pin at four M5 tracks (0.192 um)
plus 2.16 um at each end. At LANES 4 the tile has 273 signal pins, which need
56.7 um, so the area sets the side.

==========================  ===============
Quantity                    Measured
==========================  ===============
cell area with scan         2,567.6 um2
core                        64.80 um square
die                         66.96 um square
starting utilization        61.1%
pin span                    52.4 um
==========================  ===============

Pins
----

All signal pins are on M5 at the north edge, four tracks apart. ``clk`` is on
the track nearest the middle of the edge. West of it stand ``rst_n``, the four
operand flags and ``op_dy`` (bit 127 farthest out), east of it ``op_x``,
``drain_valid``, ``drain_pop``, ``drain_data``, ``scan_en``, ``scan_in`` and
``scan_out``. The tile uses M1 to M6 for signals.

Power grid
----------

The rails are M1 and M2 at the 0.54 um row pitch. M5 straps (0.12 um, every
2.16 um) join them, and M6 straps (0.288 um, every 4.32 um) join the M5
straps. The M6 straps are the tile's supply pins, and the top reaches them
with via stacks from its M9 straps. The tile takes 1% of the 3% drop budget,
7.0 mV at the 0.70 V of the typical corner at which sign-off analyses the
drop.

Clock
-----

The tree is built from ``BUFx12`` (LVT) with the wire estimate on M5. After
the tree the constraints are read again, so that port delays count from the
tree's mean arrival, and setup and hold are repaired with a 10 ps hold
margin, because hold inside a block reads 4 to 6 ps worse in flat timing.

The tree builder puts the 64 clock gates (the drain entries and the
accumulators) on one tree and the 1,404 free registers (operands, flags,
lane pipeline, drain state) on another, and balances the two at the root
with a delay buffer. Below each gate it builds a small tree of its own for
the gate's 32 registers. Every register that faces a port (the operand and
flag registers, ``drain_valid``, the two drain entries behind
``drain_data``, and the last flop of each scan chain) therefore sits on a
balanced tree, and no branch needs its own buffers. Sign-off holds every port
register within 5% of the period or 30 ps of the mean register arrival,
whichever is larger, which is 44.4 ps at 889 ps, and the plan allows 30 ps
between E3 and E4. The arrivals below are read one corner at a time, midway
between early and late, on the first routed tile (record ``tile_base``) with
its extracted parasitics and the clock port's driving cell:

==================  ==============  ==============
Arrival (ps)        SS              FF
==================  ==============  ==============
all registers       178 to 195      104 to 117
mean                187             111
gated registers     178 to 195      104 to 116
free registers      185 to 195      109 to 117
==================  ==============  ==============

Sign-off measured a port skew of 7.6 ps and a clock skew of 17 ps on that
tile. On the tile of record ``release_1_1`` it reads 13.8 ps and 31.4 ps, with
a mean arrival of 177.8 ps at SS and 105.9 ps at FF.

With both corners loaded in one session, ``report_clock_latency`` sets the
fast corner's earliest arrival (102 ps) against the slow corner's latest
(227 ps) and prints the difference as skew. That 124 ps is not a skew, so the
flow reports latency one corner at a time. The mean arrival at each corner is
the tile's insertion delay, which the view script writes beside the views
(``wge_tile_slow.latency``, ``wge_tile_fast.latency``) for the top's clock
script. It is measured there without the port's driving cell, because the
top's tree drives the pin: 162.4 ps at SS and 99.0 ps at FF on the tile of
record ``release_1_1`` (the base layout of record ``tile_rebuild``). The views
(``flow/views.tcl``) are written one corner a session and
without any driving cell, because ``write_timing_model`` counts the clock
port's driving cell into every arc.

Route
-----

Timing is repaired after global routing with the global router's
parasitics, and detailed routing starts only once global routing has no
overflow. The platform's uniform layer adjustment of 0.25 fills M2 and M3 to
43% and leaves M4 to M6 at 11%, 6% and 0.3%, and detailed routing takes about
45 minutes on four threads, mostly on M2 and M3. A run with 0.5 on M2, 0.4
on M3 and 0.15 above moved a seventh of the demand up and saved only 6% of
that time, so the platform's setting stands.

Sign-off's extracted parasitics read the ``op_load`` tree (one input buffer
and one ``BUFx16f`` to about 180 enabled operand registers) 40 ps slower than
the flow's estimate, which still shows positive slack there. A 40 ps setup
margin in the flow's repair therefore left the path as it was. The scripted
ECO (``make tile-eco-final``, ``flow/eco.tcl``) repairs it on sign-off's SS
and FF parasitics in two passes: threshold-voltage swaps alone, which keep
every wire, then the ``BUFx16f``'s net split into four quadrant groups of
21 to 22 loads, each behind a ``BUFx6f`` at its group's centre, the
remaining repair moves, and all signal wires routed again from their guides
(rerouting only the touched nets stopped with DRT-1231 on a neighbouring
flop's pin). The repair's own moves cannot fix the path: a net whose pins
change is estimated again from placement, which hides its routed delay.
An earlier tile passed sign-off after this ECO (record ``tile_eco``). The
tile of record is the base layout of record ``tile_rebuild``, which passes
sign-off without an ECO, so ``make signoff`` runs no tile ECO (record
``release_1_1``).

Top floorplan
=============

The outline is a square box whose north-east quarter is the cluster router's
notch, so the block is an L of the other three quarters. OpenROAD takes a
polygon as the die and core area (``initialize_floorplan -die_area`` with six
corners), cuts the rows to the polygon and places pins on its inner edges, so
the L is the real die and not a blockage in a square.

The tiles stand in three blocks of two by two at the outer corners of the L
(south-west, north-west, south-east). The rest of the L is the hub: four bars
that run between the blocks and meet at the inner corner. The box side is

.. math::

   S = 2m + 2B + 2w, \qquad B = 2T + c

with the tile side ``T`` measured from the tile's abstract, the channel
``c`` = 11.88 um (220 sites and 44 rows, the widest on both grids within 12 um),
the core margin ``m`` = 1.08 um and the bar width ``w`` at least 45 um. ``w``
is rounded up so that ``S`` is a multiple of 4.32 um, which puts the notch
corner and the core edges on the row and site grid. The notch is ``S/2``
square. The lower and left bars are ``2w`` wide, the upper and right bars
``w``. With the measured tile (66.96 um) a block is 145.80 um, ``w`` is
45.36 um and the box 384.48 um square. Tiles are placed on the M5 track grid
(0.048 um) so that their pins are on the top's tracks in both orientations.

===============  ==============================  =======================================================
Region           Place                           Contents
===============  ==============================  =======================================================
hub centre       ``w`` square at the inner       address generator, shuffle (E2), dY broadcast
                 corner
lower bar        south of the centre, ``2w``     X banks 0 to 3 and both dY banks, facing one shared
                 wide                            pin channel on the bar's centre line
left bar         west of the centre, ``2w``      X banks 4 to 7 next to the centre; ring, configuration,
                 tall                            synchronizers, ring and scan pins at the west edge
right bar        under the north-facing notch    X and dY pins from the inner corner, ingest
                 edge, ``w`` tall
upper bar        beside the east-facing notch    drain adders, the four accumulator banks, dW pins
                 edge, ``w`` wide
===============  ==============================  =======================================================

Tiles
-----

Tiles are placed R0 (pins north) or MX (pins south) only. The row of a block
next to a bar faces the bar, and the other row faces the block's middle
channel, which opens onto the adjacent bar. Pair ``j`` holds tiles ``2j`` and
``2j+1``, and the first of them is the one nearer the hub.

====  ========  ==========  ======  ======================================================
Pair  Tiles     Block, row  Orient  Pins face
====  ========  ==========  ======  ======================================================
0     0, 1      SW, north   R0      left bar
1     2, 3      SW, south   R0      middle channel, opening east onto the lower bar
2     4, 5      NW, south   MX      left bar
3     6, 7      NW, north   MX      middle channel, opening east onto the upper bar
4     8, 9      SE, north   R0      right bar
5     10, 11    SE, south   R0      middle channel, opening west onto the lower bar
====  ========  ==========  ======  ======================================================

This order keeps every pair's feed within 130 um of the hub centre, so both
E2 to E3 and E3 to E4 stay under the 300 um that a stage allows. Feed register
``g_feed[j].u_feed`` belongs where its pair's pins meet the bar: at the bar
itself for pairs 0, 2 and 4, and at the mouth of the middle channel for pairs
1, 3 and 5. Fences for the feeds make the global placer diverge inside the
polygon core (GPL-0304, with the fences' free area miscounted), so the feeds
are left to the timing-driven placer, and the floorplan check requires each
feed's cells to lie within 60 um of the middle of its pair's pin edges on
average. In the first builds the placer drew the feed of pair 3 into the
left bar, 147 um short of its pins, and moving its cells into the north-west
channel after global placement left the inverters that drive the tile pins
behind and cost 148 ps on E3 to E4, so that move was dropped. Since the
feed registers are kept per pair (record ``top_closure``), every feed meets
the rule, and the floorplan check passes 16 of 16 items on the top of the
release run of ``6100a76`` (record ``release_6100a76``).

Memories
--------

Every memory has its pins on one 42 um (33.6 um) edge on M4, west in R0 and
east in MY, so memories stand R0 or MY in facing pairs around a pin channel.
A channel must let every pin that faces it escape vertically on M3 and M5 at
65% of their tracks, 31.6 wires a micron. M7 is kept for crossing the tiles.

===========================  ======  =============  ========================================
Channel                      Pins    Width          Rule
===========================  ======  =============  ========================================
X bank pair, left bar        278     10 um          ``2 x 139 / 31.6``, at least 10 um
accumulator bank pair        420     14 um          ``2 x 210 / 31.6``
lower bar, six banks         834     27.3 um        what the bar leaves, at least 26.4 um
===========================  ======  =============  ========================================

The lower bar's channel is what remains of ``2w`` after two 16.72 um columns,
their 2 um halos and two 13 um strips for the feed registers of pairs 1 and 5
and their wires, and it must be at least the 26.4 um that its six banks need.
The X banks stand nearest the hub and the dY banks at the south end, because
the X select is the long E1 to E2 path and the dY broadcast is a plain
register. Memories carry a 2 um halo. The pin channels get soft placement
blockages, so the placer leaves them to the memories' wires and the hold
buffers that the memory inputs need (about five an input).

Corner congestion
-----------------

The feeds of pairs 0 and 2 (522 wires) and the four left-bar banks (about 300
wires) leave the hub centre westward through its 45 um west edge, which holds
about 1,640 tracks on M4 and M6. The feeds of pairs 1 and 5 and the six
lower-bar banks (about 1,400 wires) leave southward through 45 um, which holds
about 2,900 tracks on M3, M5 and M7. Neither edge is above 55%, so the hub
centre stays at 45 um. The pin channels are kept free of logic.

Pins
----

===========================  ========================  ======  ==============================
Ports                        Edge                      Layer   Order
===========================  ========================  ======  ==============================
``clk``, ``rst_n``           north-facing notch edge   M5      first, at the inner corner
``x_*``, ``dy_*``            north-facing notch edge   M5      after ``clk``, eastward
``dw_*``                     east-facing notch edge    M4      from the lowest accumulator bank
``ring_*``, ``scan_*``       west edge, left bar       M4      centred on the left bar
===========================  ========================  ======  ==============================

Pins are four tracks apart. The pin placer snaps a pin to the die's bounding
box, so pins on the notch edges are placed by their own box, 0.084 um deep,
inside the L. The top routes signals on M1 to M7. The detailed router
takes wire ends up to the notch and can leave them touching its
obstruction: an M2 via cover at ``dw_data[21]`` in release 1.0, and a shape
on M4 at ``dw_data[19]`` once only M2 and M3 were kept clear. Every routing
layer from M2 to M7 therefore keeps a strip of 45 nm clear along both notch
edges, open only at the pins on that layer
(``flow/wge_top/notch_keepout.tcl``). The strip is set at macro placement and
again for the ECO's route, since the final report deletes routing
obstructions.

Power grid
----------

The top's grid has M1 and M2 rails and straps of its own on every layer from
M5 to M9:

=====  ==========  ==========  ====================================
Layer  Width (um)  Pitch (um)  Joined to
=====  ==========  ==========  ====================================
M5     0.12        5.4         rails, M6
M6     0.544       10.8        M7, V6 cuts 0.078 um apart
M7     0.544       10.8        M8, and over the tiles their M6 pins
M8     1.5         5.0         M9, V8 cuts 0.114 um apart
M9     1.6         25.0        bumps
=====  ==========  ==========  ====================================

Each pitch holds one VDD and one VSS strap. The deck allows at most 0.64 um of
width on M6 and M7, and a via stack from M5 or M6 straight to a 1.6 um strap
would leave landing pads that wide, so every layer carries straps of its own.
The V6 and V8 cut pitches give 46 nm and 74 nm between cuts, against 45 nm and
57 nm in the deck. M8 straps stand 1 um apart, the deck's spacing for edges
longer than 1 um (M8.S.8), and 1.5 um wide. Local straps over every memory join
its M4 supply pins to the M8 straps: M5 at a 2.16 um pitch, M6 and M7 at
5.4 um, half the core's pitch. The first grid (record ``top_grid``) had M8
straps at a 10 um pitch and only the core's M6 and M7 over the memories, and
read 3.06% of drop at the accumulator banks. On the placed top of record
``top_probe``, the flow's own drop analysis (``analyze_power_grid`` with bumps
on a 50 um grid) read 1.68% with the first grid and 0.95% with this one.

The supply is fed at bump sites, each a 16 um pad over an M9 strap of its
rail, on a 50 um grid for each rail. VDD bumps stand on every other VDD strap
from the west (x = 18.58 um and every 50 um) at y = 25 um and every 50 um,
and VSS bumps on the VSS straps 12.5 um east of them (x = 31.08 um and every
50 um) at y = 50 um and every 50 um, none in the notch. That gives 48 VDD and
40 VSS bumps. Sign-off takes each bump as five source points along its strap,
4 um apart under the pad (``[power]`` in ``signoff/wge_top.toml``), because a
single point per bump overstates the drop in the thin M9. The top takes 2% of
the 3% drop budget, 14.0 mV at the 0.70 V of the typical corner at which
sign-off analyses the drop. Each memory is taken as 1.8 mW.

Clock
-----

The top's tree follows the specification (Clock tree). The tree builder
takes the clock gates and the ungated registers; the memories' and the
tiles' clock pins are detached before it runs
(``flow/wge_top/clock_sinks.tcl``). The clock script
(``flow/wge_top/clock.tcl``) then works in this order before timing repair:

#. Memories. Each memory gets a ``BUFx12`` beside its clock pins, fed two
   levels up the register tree from the nearest ungated leaf.
#. Groups. Every register is assigned to the clock gate in front of it or to
   the register tree, and each group is padded with ``BUFx2`` cells at its
   head until its mean arrival at FF is within 3 ps of the latest group.
   Registers that capture from the X and dY ports are held 30 ps early,
   the memories 50 ps. The first round pads half the gap and later rounds use
   the delay that each group's pads gave. Groups that stay off their goal are
   listed in the log.
#. Tile branch. A ``BUFx12`` at the ``clk`` port, one toward each tile block,
   one at each pair's pin edge (a repeater at the corner where a leg exceeds
   100 um) and a driver beside each tile's ``clk`` pin.
#. Tile lead. Where the slowest tile is late against its pair's feed
   registers, the tree builder's two roots on the port's net are padded;
   then the branch's root and each early tile's driver are padded, for both
   corners with ``CLOCK_LEAF_BALANCE`` (below) and at FF without it.
#. Constraints. The SDC is read again, so that port budgets count from the
   built tree, and timing is repaired at the tool's default buffer limit.

The scan chains keep each gate's registers together
(``SCAN_GROUP_BY_GATE``), so that few ``SI`` paths cross between groups. The
figures of the first build are in record ``top_clock_tree``.

Two settings of the clock stage are on by default in
``flow/wge_top/config.mk`` since the closure rebuild (records
``top_leaf_balance`` and ``top_closure``). ``CLOCK_LEAF_BALANCE=1`` pads the
leaves inside each group before the groups are balanced, gives a tree
buffer that also drives registers a separate leaf for them, and sets the tile
leads for both corners. ``SCAN_LEAF_ORDER=1`` orders the flops of each chain
by clock leaf inside each gate's run before hold repair
(``flow/scan_leaf_order.tcl``). With both set to 0 the stage runs as
described above.

Global route
------------

The top's global route stage repairs setup alone: its hook
(``flow/wge_top/global_route.tcl``, ``PRE_GLOBAL_ROUTE_TCL``) sets the hold
margin to -1000 ps inside that stage, so that ``repair_timing`` finds no
hold endpoint under it. Hold is repaired in the clock stage, on placement
estimates, and in the ECO stage, at FF on the routed and extracted wires.
The repair in between, on the global router's parasitics with the 10 ps
margin, took 53 to 66 minutes in the runs of ``b9fc8db`` and ``3564782``,
still ended at -13.6 ps and put 2,292 hold buffers that the ECO then judged
again (record ``top_grt_hold``). Without it the stage took 7 min 49 s in
the release run of ``6abb23e``, and the top ended with 545 fewer hold
buffers, but the ECO started from -83.1 ps of hold at FF instead of
-37.7 ps and sign-off read less margin (setup +3.7 ps, hold +0.6 ps,
record ``release_6abb23e``).

ECO
---

The routed top's last misses are repaired by one stage, ``make
top-eco-final``, on the routed database and the flow's own extraction
(``6_final.spef``). The kit has one rules file, and on the closure rebuild
that extraction gave sign-off's slack and slew figures to the picosecond
(record ``top_closure_eco``). The flow's own timing report can still differ
on the X and dY port paths, because its ``6_final.sdc`` keeps the port
budgets' reference register chosen before the clock tree. In record
``top_eco_rerun`` it read -4.9 to -7.1 ps of hold there, which sign-off,
choosing the register per corner, did not see. The stage works as follows:

* the fast corner is judged on each signal net's shorter wire, routed or
  estimated (``flow/eco_estimate.tcl`` writes the placement estimate,
  ``flow/spef_min_nets.py`` merges it with the extraction net by net, the
  clock nets kept as routed), since the route of every net below shortens
  nets that the first route drew with a detour (review row D6); the slow
  corner is the extraction;
* setup by threshold-voltage swaps to a 35 ps margin (``ECO_VT_FIRST``,
  ``ECO_VT_MARGIN``), judged on the extracted parasitics of wires that do not
  change;
* the clock set again on the extraction (``ECO_LEAF_BALANCE``,
  ``ECO_TILE_LEAD``, record ``top_tile_lead``): each register leaf toward
  its group's median and each tile's lead toward its pair's feed registers,
  at SS and FF, by pads taken out of or added to the chains that the clock
  stage put in front of the leaf buffers and the tile drivers. The clock
  stage balanced the tree on the placement estimate, and the routed leaves
  of release 1.2 arrived -31 to +88 ps from it at SS. In the leaf pass the
  first pad of each chain stays, so that no tree net changes its pins and
  loses its routed wire. Whole clock-gate groups are moved too, by the pads in front of the
  gate, when the group's median is off the median of all leaves by more
  than half the skew limits (``ECO_GATE_FLOOR``, 0.5). The groups that
  capture from input ports and the gates of ``ECO_CLOCK_PAD`` keep their
  pads, and a leaf without pads takes pads when it is early. In release
  1.4 the X and dY write groups of the ingest came out of the route up to
  75 ps late at SS and set the register skew and the top's hold misses
  (record ``release_3e33c2c``). A last pass trims the late edge: every leaf
  planned after the latest leaf without pads gives up pads, whole chains
  included, while it stays after the earliest 1% of registers; in release
  1.5 one leaf of ``u_shuffle.g_word[9]`` behind a single pad read 10 ps
  after every other register and set the register skew at SS. A tile's
  whole lead chain may go, and its ``op_load`` figure takes the offset
  that flat timing reads above it (``ECO_TILE_LEAD_OP_BIAS``, 8 ps at SS
  and 3 ps at FF);
* one more pad buffer (BUFx2) in front of the X and dY beat gates
  (``ECO_CLOCK_PAD``), legalized before its nets are estimated. The port
  registers behind those gates read 48 and 42 ps before the mean of all
  registers at SS in the run of ``b9fc8db``, against the port skew limit of
  44.45 ps (5% of the period);
* the constraints read again once the wires are loaded, since the port
  budgets' reference register is the one nearest the mean clock arrival when
  they are read;
* a BUFx6f halfway to the farthest load of every net that reads over 280 ps
  of slew at SS on its routed wires (``ECO_SLEW_LIMIT_PS``), for its loads
  more than 10 um from the driver. ``repair_design`` judges a net on its
  placement estimate and left such nets alone;
* ``repair_design``, setup repair with a 15 ps margin and hold repair with a
  12 ps margin, with only the cells that the flow allows, and legalization of
  the new and changed cells with one site of padding while every other cell
  is locked; the nets that the repair changes are judged on the placement
  estimate. Hold is then repaired a second time with the fast corner on the
  routed wires (``ECO_SPEF_FAST_ROUTED``), because the shorter wire is not
  always the faster one (review row D6);
* the touched nets lose their wires and are routed globally
  (``ECO_REROUTE=guides``), every other net keeping its guide and any
  congestion left passed on, and the
  detailed route (``flow/eco_route.tcl``, ``ECO_ROUTE=all``) takes every net
  again along its guide, because the touched nets alone stopped with
  DRT-1231 on an untouched flop's SE pin in every try (records
  ``top_rebuild`` and ``top_closure_eco``);
* the flow's report extracts the result, and a pass of threshold-voltage
  swaps on that extraction (``flow/eco_swap.tcl``, ``make top-eco-touchup``)
  takes the driver of each pin over its slew limit one flavour faster, and
  the combinational cells of each setup path under 3 ps one flavour faster
  and of each hold path under 3 ps one flavour slower, each swap kept only
  if the other check through the cell holds. The flavours of a cell share
  its layout, so no wire moves. The notch keep-out strips are then taken
  out of the database (``flow/notch_keepout_remove.tcl``), since they only
  steer the router and sign-off judges wires against them; the report
  extracts again and the GDS is written.

The four rounds that brought the earlier top to its record, and what each
found, are in record ``top_rebuild``. The stage in its present form, run on
the routed database of the run of ``b9fc8db``, gave the top's first
``SIGNOFF PASS`` (record ``top_eco_rerun``), and the release run of
``3564782`` repeated it from an empty build folder (record
``release_3564782``). The release run of ``6abb23e``, in which the global
route stage repaired setup alone in 7 min 49 s, passes as well (record
``release_6abb23e``). Its ECO finds more hold to repair (1,864 endpoints,
-83.1 ps at FF, against 1,211 and -37.7 ps in the run of ``3564782``), and
it legalizes 3,204 cells and routes 5,900 nets again, against 1,463 and
2,899. In the release run of ``6100a76`` (record ``release_6100a76``) the
ECO first sets the clock again on the routed parasitics (116 leaves and 8
tiles changed); its repair then finds 1,813 endpoints at -46.7 ps,
legalizes 2,194 cells and routes 4,581 nets again, and the top passes with
setup +11.5 ps at SS and hold +5.7 ps at FF.

Scan
====

Every flop is a mux-D scan flop (``SDFH``, QN output only, so every stage
inverts). After the floorplan each ``DFFHQN`` is rebuilt as its ``SDFH`` twin
with its scan enable on ``scan_en``. After global placement the chains are
stitched by location: the flops of each clock are ordered in a serpentine over
bands of 20 rows, by band first and then by x, rising in even bands and
falling in odd ones, and cut into chains of equal length, and each chain gets a
buffer at its scan input and its scan output. In the top
(``SCAN_GROUP_BY_GATE``) the flops behind one clock gate stay together: the
gates' groups follow a serpentine of their centres, over bands four times as
tall, and each group keeps the serpentine of its flops. A synchronizer's first stage is
always followed in its chain by its second stage, so no chain ends on a first
stage. A first stage is a flop whose data comes from an asynchronous port or
from a flop of the other clock.

=========  ============================================  ==================  ===================
Level      Chains                                        Length (measured)   Wire (placement)
=========  ============================================  ==================  ===================
tile       4 on ``clk``                                  863 flops           6.1 mm in all,
                                                                             longest hop 17.7 um
top        16 on ``clk``, each through three tile        3,160 to 3,164
           chains and a share of the top's own flops;    flops, ring 217
           1 on ``ring_clk``
=========  ============================================  ==================  ===================

The top's lengths are those of the release run of ``6100a76`` (record
``release_6100a76``). At the top a tile
chain is one unit of the order, entered at its ``scan_in[k]`` pin, and its
length comes from the tile's own stitch report.
Each top chain opens on its own flop nearest the scan input port, then
takes its three tile chains, then the rest of its flops. The tiles' clock
pins lead the top's registers by about 250 ps, so a port wired straight to
a tile's scan input left too little of the cycle in functional mode (setup
-30.6 ps at SS from ``scan_in[5]`` in release 1.0).
The short hops leave little wire between a flop and the next SI pin, so hold
repair after the tree adds about 2,100 buffers in the tile, against about
1,600 with the long hops of an order by x alone.

Checks
======

``scripts/check_floorplan.tcl`` reads a placed database in the flow's
environment (the tile after global placement, the top after legalization,
because the memory halos hold only for legal rows) and holds it to this
document: every instance placed, the top
signal layer (M6 in the tile, M7 at the top) and no pin above it, the chain
count, each chain traced from its scan input to its scan output, every scan
flop on a chain. For the tile it checks the square outline on the 2.16 um
grid, utilization between 57% and 70% after global placement, every signal
pin on M5 at the north edge at least four tracks apart, ``clk`` in the middle
and the supply pins on M6. For the top it checks the L outline, each tile's
place, orientation and pin edge, channels of at most 12 um, the memories'
orientation, bar and halo, the pin edges, and each feed register's cells
within 60 um, on average, of the middle of its pair's pin edges. It prints
``N passed, N failed`` and exits non-zero on a failure. A miss that stands in
``signoff/pending`` under the key ``check_floorplan.LEVEL.ID`` is printed as
open and does not fail the run.
