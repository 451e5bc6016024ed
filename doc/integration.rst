=============================
Aeolian-WGE integration notes
=============================

``wge_top`` is delivered to the compute cluster as one hard block. It is an L
whose missing north-east quarter is filled by the cluster router. The router
meets the X and dY streams on the notch edge that faces north, where ``clk``
and ``rst_n`` enter at the inner corner, and the dW stream on the notch edge
that faces east. The register ring with its clock and reset, and the scan
ports, enter on the west edge. Inside the L stand twelve hardened
``wge_tile`` instances, ten ``fakeram_256x64`` line and dY buffers and four
``fakeregfile_128x64`` accumulator banks. The ports and registers are
specified in the interface (Interface), and the computation in the
specification (Aeolian-WGE specification).

The figures in this document are kept in tables so that they can be replaced
when the top is built again. Each table names its source, one of these:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Source
     - Run
   * - release top
     - The routed top of the release 1.6 build (commit ``87e3a04``, record
       ``release_87e3a04``) after its ECO, read from its database. The build
       was one ``make signoff`` from an empty build folder, and the flow and
       the ECO ran from the files of that commit.
   * - release sign-off
     - The sign-off of the release top in the same build (see `Status`_),
       run once.
   * - timing sessions
     - ``scripts/integration_figures.py`` on the release top with the SS or
       the FF parasitics of the release sign-off and the functional
       constraints, one OpenROAD session a corner.
   * - tile sign-off
     - The routed tile, base layout, as laid out and signed off in the
       release 1.6 build, ``SIGNOFF PASS``. Its layout is that of releases
       1.4 and 1.5.
   * - plan
     - The floorplan settings of the top's flow, which the database follows.

Coordinates are in micrometres from the south-west corner of the bounding
box, with the block in its built orientation (R0).

Outline
=======

The outline, its derivation and the arrangement of tiles, bars and memories
are given in the specification (RTL freeze) and the implementation (Top
floorplan). The integrator needs the figures below.

=========================  ==============================================  ===============
Item                       Value                                           Source
=========================  ==============================================  ===============
Bounding box               384.48 um square                                release top
Notch                      192.24 um square, from (192.24, 192.24) to      release top
                           (384.48, 384.48)
Die corners                (0, 0), (384.48, 0), (384.48, 192.24),          release top
                           (192.24, 192.24), (192.24, 384.48),
                           (0, 384.48)
Die area                   147,825 um2                                     release sign-off
Core                       the die inset by 1.08 um, 146,169 um2           release sign-off
Tile blocks                145.80 um square, at the south-west,            plan
                           north-west and south-east corners
Bars of the hub            45.36 um beside the notch, 90.72 um between     plan
                           the tile blocks
=========================  ==============================================  ===============

The block is built in R0 only. Another orientation moves the notch and the
signal pins to another corner, and the pin map below then no longer faces the
router.

Pins
====

Each signal pin is a 0.024 um by 0.084 um shape, four tracks (0.192 um)
from its neighbour. The pins on the two notch edges lie inside the L and
reach 0.084 um in from the edge. Bit 0 of a bus is at the low end of its
range. The positions are those of the release top.

.. list-table::
   :header-rows: 1
   :widths: 22 8 34 18 18

   * - Edge
     - Layer
     - Pins
     - From (um)
     - To (um)
   * - north-facing notch edge, y = 192.24
     - M5
     - ``clk``, ``rst_n``
     - x = 194.268
     - x = 194.460
   * -
     - M5
     - ``x_data[255:0]``
     - x = 194.652
     - x = 243.612
   * -
     - M5
     - ``x_valid``, ``x_ready``
     - x = 243.804
     - x = 243.996
   * -
     - M5
     - ``dy_data[255:0]``
     - x = 244.188
     - x = 293.148
   * -
     - M5
     - ``dy_valid``, ``dy_ready``
     - x = 293.340
     - x = 293.532
   * - east-facing notch edge, x = 192.24
     - M4
     - ``dw_data[127:0]``
     - y = 196.236
     - y = 220.620
   * -
     - M4
     - ``dw_valid``, ``dw_ready``
     - y = 220.812
     - y = 221.004
   * - west edge, x = 0
     - M4
     - ``ring_in_data[47:0]``
     - y = 179.100
     - y = 188.124
   * -
     - M4
     - ``ring_in_valid``, ``ring_in_ready``
     - y = 188.316
     - y = 188.508
   * -
     - M4
     - ``ring_out_data[47:0]``
     - y = 188.700
     - y = 197.724
   * -
     - M4
     - ``ring_out_valid``, ``ring_out_ready``
     - y = 197.916
     - y = 198.108
   * -
     - M4
     - ``ring_clk``, ``ring_rst_n``, ``scan_en``
     - y = 198.300
     - y = 198.684
   * -
     - M4
     - ``scan_in[15:0]``
     - y = 198.876
     - y = 201.756
   * -
     - M4
     - ``scan_out[15:0]``
     - y = 201.948
     - y = 204.828
   * -
     - M4
     - ``scan_ring_in``, ``scan_ring_out``
     - y = 205.020
     - y = 205.212

The supply pins are the M9 straps described under `Power`_.

Blockages and routing layers
============================

The notch is outside the die. The database carries a hard placement blockage
and a reserved obstruction on all layers up to Pad over the notch, from
(192.24, 192.24) to (384.48, 384.48), which OpenROAD adds for a polygon die.
The router fills that square.

Inside the L the only blockages are soft placement blockages over the pin
channels of the memories (release top), and each memory keeps a 2 um halo
free of cells (plan). They matter only to a rebuild of the block.

============================  ======================================
Pin channel                   Box (um)
============================  ======================================
lower bar, six banks          (178.60, 10.88) to (205.88, 144.88)
left bar, X banks 6 and 7     (70.72, 171.24) to (80.72, 213.24)
left bar, X banks 4 and 5     (118.16, 171.24) to (128.16, 213.24)
accumulator banks 0 and 1     (162.56, 194.24) to (176.56, 227.84)
accumulator banks 2 and 3     (162.56, 231.84) to (176.56, 265.44)
============================  ======================================

The block routes its signals on M1 to M7 and has no signal wire on M8 or M9
(release sign-off, wire length by layer). Its supply straps occupy M5 to M9
over the whole L. The integrator may route over the block on M9 only, in the
10.9 um between neighbouring straps, keeping the kit's spacing to the straps.

========  ==============================================  ============================
Layer     Use inside the L                                Open to the integrator
========  ==============================================  ============================
M1 to M6  signals, rails and supply straps                no
M7        signals across the tiles, supply straps         no
          0.544 um wide at 10.8 um per rail
M8        supply straps 1.5 um wide, VDD and VSS          no
          alternating 2.5 um apart
M9        supply straps 1.6 um wide, VDD and VSS          between the straps
          alternating 12.5 um apart
Pad       not used                                        yes
========  ==============================================  ============================

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, with no power switch.
Its supply pins are the M9 straps, which run north to south across the L.
``VDD`` has 15 straps at x = 18.58 + 25k um and ``VSS`` 16 straps at
x = 6.08 + 25k um, each 1.6 um wide. The straps run from y = 1.07 um to
y = 383.41 um in the west half and to y = 191.24 um, the core edge below the
notch, in the east arm (release top).

Grid
----

The top's grid is derived in the implementation (Top floorplan, Power
grid). Each pitch holds one ``VDD`` and one ``VSS`` strap.

=======  ==========  ==========  ==========  =============================================
Layer    Direction   Width (um)  Pitch (um)  Joins
=======  ==========  ==========  ==========  =============================================
M1, M2   horizontal  0.018       0.54        cell rails, on each row
M5       vertical    0.12        5.4         rails to M6
M6       horizontal  0.544       10.8        M5 to M7
M7       vertical    0.544       10.8        M6 to M8, and the tiles' M6 supply pins
M8       horizontal  1.5         5.0         M7 to M9
M9       vertical    1.6         25.0        block supply pins
=======  ==========  ==========  ==========  =============================================

Each memory has local M5 straps at 2.16 um and M6 and M7 straps at 5.4 um
between its M4 supply pins and the M8 straps. Each tile has M1 and M2 rails,
M5 straps at 2.16 um and M6 straps (0.288 um at 4.32 um) that are its supply
pins, 15 to a rail. The top's M7 straps cross the tiles and reach those pins
through V6 cuts.

Bump sites
----------

The static drop of the top was analysed with the supply fed at the sites
below and nowhere else. Each site is a 16 um pad centred over an M9 strap of
its rail, and sign-off takes it as five ideal sources 4 um apart along the
strap. No site is in the notch. If the cluster feeds the block at fewer or
other places, the top's drop must be analysed again, because its 2% share
holds only for these sites.

====  ==================================  ======================  =====
Rail  Strap x (um)                        Site y (um)             Sites
====  ==================================  ======================  =====
VDD   18.58, 68.58, 118.58, 168.58        25 to 375, step 50      32
VDD   218.58, 268.58, 318.58, 368.58      25 to 175, step 50      16
VSS   31.08, 81.08, 131.08, 181.08        50 to 350, step 50      28
VSS   231.08, 281.08, 331.08, 381.08      50 to 150, step 50      12
====  ==================================  ======================  =====

The tile's analysis feeds each rail at its 15 M6 pins as ideal sources.

Static IR drop
--------------

The 3% per rail of the specification (Implementation targets) is shared as 1%
in the tile and 2% at the top, because the two drops add. Sign-off runs the
static analysis at the typical corner (0.70 V, 25 C), so the percentages are
of 0.70 V.

========  =====  ==========================  ==========================  ===========================
Level     Share  VDD                         VSS                         Source
========  =====  ==========================  ==========================  ===========================
tile      1%     0.12% (0.86 mV)             0.15% (1.04 mV)             tile sign-off
top       2%     1.90% (13.3 mV) at          1.39% (9.7 mV) at           release sign-off
                 ``clock_memory_11``         ``clock_memory_10``
sum       3%     2.03%                       1.54%                       ``scripts/check_ir_sum.py``
                                                                         on both sign-off runs
========  =====  ==========================  ==========================  ===========================

Current
-------

The current per rail below is the sign-off power of the top divided by the
supply of the corner at which it is computed. Sign-off computes it on the
final netlist with extracted parasitics and the activity of the sustained
workload (bench run ``workload``), in functional mode, at the typical corner
(0.70 V, 25 C), with ``clk`` at 889 ps and ``ring_clk`` at 5 ns. Glitches are
not counted. The workload power and its split by unit and by mode are given
in the power document (Power). The figures below are from the
release sign-off.

=====================================  ==========  ====================================
Part                                   Power (mW)  Basis
=====================================  ==========  ====================================
top standard cells                     22.9        workload activity
twelve tiles                           109.6       9.129 mW each, from the tile
                                                   sign-off
fourteen memories, from the models     56.6        clock-pin energy in the kit's memory
                                                   models (3.17 to 3.20 mW a line or
                                                   dY bank, 6.19 to 6.20 mW an
                                                   accumulator bank)
fourteen memories, added               25.2        1.8 mW each, the specification's
                                                   figure
total                                  214.2
current per rail at 0.70 V             306 mA      ``VDD`` in, the same on ``VSS``
=====================================  ==========  ====================================

Note that the memory models are abstract, so each memory figure here is an
estimate, and sign-off counts the 1.8 mW in addition to the clock-pin energy
that the models carry.

Clocks and resets
=================

``clk`` (889 ps) drives the hub, the tiles and the memories. ``ring_clk``
(5 ns) drives the ring node, the configuration and status registers and the
ring side of the crossings. The two are asynchronous, and each crossing
passes a two-flop synchronizer or is held data qualified by one. No crossing
depends on the ratio of the two frequencies, so the integrator may run them
from unrelated sources. The ring unit bench runs ``clk`` at 889 ps and at
7.4 ns against a 5 ns ``ring_clk``. ``scan_en`` is the test
enable of the clock gates and must be held at 0 in functional operation.

Insertion delay
---------------

The port budgets of the block count from the register nearest the mean
clock arrival of its clock, so the router side of each stream port is timed
as if it were clocked at that mean. The cluster's clock tree must therefore
clock the router's port registers later than the edge at the block's ``clk``
pin by the mean arrival of all registers in the table below. An offset
between the two moves slack from one side of the port to the other, and the
port slack under `Port timing`_ shows what the block side holds.

The table gives the arrival at the register clock pins, midway between early
and late, with each clock pin driven by a ``BUFx4_ASAP7_75t_L`` as the
constraints state. The tiles and memories are clocked from the same tree and
are not counted as registers. A row of port registers holds the registers
that its ports reach, or that drive its ports, in functional mode. The
figures are from the release top. The means of all registers agree with
those of its sign-off at SS and FF (476.3 and 284.2 ps).

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 19 19

   * - Clock
     - Registers
     - Count
     - SS (ps), mean and range
     - FF (ps), mean and range
   * - ``clk``
     - all registers
     - 9,202
     - 476.3 (451.4 to 508.3)
     - 284.2 (263.2 to 312.1)
   * - ``clk``
     - X inputs (``x_data``, ``x_valid``)
     - 258
     - 454.0 (451.6 to 464.1)
     - 265.9 (263.6 to 274.9)
   * - ``clk``
     - dY inputs (``dy_data``, ``dy_valid``)
     - 258
     - 454.1 (451.4 to 477.0)
     - 265.5 (263.2 to 276.7)
   * - ``clk``
     - ``dw_ready``
     - 4
     - 470.2 (463.9 to 478.5)
     - 276.5 (273.2 to 281.0)
   * - ``clk``
     - ``x_ready``, ``dy_ready``
     - 2
     - 464.0 (463.6 to 464.3)
     - 274.2 (273.4 to 274.9)
   * - ``clk``
     - dW outputs (``dw_data``, ``dw_valid``)
     - 129
     - 470.1 (459.6 to 481.3)
     - 285.1 (275.9 to 295.6)
   * - ``ring_clk``
     - all registers
     - 220
     - 138.2 (129.2 to 143.0)
     - 81.2 (76.5 to 84.3)
   * - ``ring_clk``
     - ring inputs
     - 159
     - 138.0 (129.2 to 141.2)
     - 80.9 (76.5 to 83.4)
   * - ``ring_clk``
     - ring outputs
     - 50
     - 139.5 (129.7 to 141.2)
     - 82.0 (77.0 to 83.4)

Sign-off holds each port register within 5% of the period, or 30 ps, of the
mean, whichever is larger. The figures are from the sign-off of the ECO
top. The port register farthest from the mean is an address generator
register, late, at SS and a dY beat register, early, at TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 12 12 36

   * - Clock
     - Limit (ps)
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Worst register
   * - ``clk``
     - 44.45
     - 25.2
     - 22.2
     - 20.9
     - ``u_addrgen.g_next[7].bank_base[2]``, late (SS);
       ``u_ingest.dy_beat_data[191]``, early (TT and FF)
   * - ``ring_clk``
     - 250
     - 9.0
     - 6.1
     - 4.7
     - ``u_ring.stall_request``, early

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low and asynchronous at the pin. Each passes a
two-flop synchronizer in its domain and is timed only by an 889 ps
maximum delay from the pin to the synchronizer's first stage. Either may be
asserted alone, in mid-traffic. At power-up both must be asserted, because
each clears only its own domain, and each held for at least eight edges of its
own clock once that clock runs. The clocks may start, and the resets be
released, in either order. If ``rst_n`` rises before ``ring_clk`` has run,
the node keeps its power-up state until its reset takes hold, four edges
after ``ring_clk`` starts. The node raises a start request in those edges
only if its held packet register has powered up as a valid ``START`` to this
node, a pattern of at least 18 flop bits, and a request that is merely high
while ``ring_clk`` stands starts no job. What each reset does is specified in
the specification (Clocks and resets) and the interface (Requests that meet).
The table counts edges as the specification does, edge 1 being the first
rising edge of the domain's clock that samples the pin at its new level.

.. list-table::
   :header-rows: 1
   :widths: 14 28 30 28

   * - Reset alone
     - Ports
     - Logic
     - After the pin rises
   * - ``rst_n``
     - ``x_ready``, ``dy_ready`` and ``dw_valid`` low from ``clk`` edge 3
       after the fall. A transfer at edges 1 to 3 belongs to the aborted job.
     - The running job is aborted and sends no further dW beat. The
       configuration in the ring domain is kept. ``STATUS`` reads ``BUSY`` 0
       and ``DONE`` 0 once the crossing has settled.
     - The first transfer can be at ``clk`` edge 5. The X and dY ports then
       take and discard all beats until a job starts. A ``START`` taken
       during the reset is held, and its job starts and its response leaves
       once all tiles have left reset.
   * - ``ring_rst_n``
     - ``ring_in_ready`` and ``ring_out_valid`` low from ``ring_clk`` edge 3
       after the fall.
     - A running job goes on with its copy of the configuration. The
       node is cleared, and a packet held in the node is lost. A start
       request that is up stays up while the compute side is ready, and its
       job starts. Otherwise the reset clears it. The configuration
       registers are cleared, unless a start handshake is still open, and
       afterwards they may be kept or cleared.
     - The first packet can be taken at ``ring_clk`` edge 5. Status reads
       show the job as it is.

Port timing
===========

The constraints of record are the functional and shift files of the top
(``constraints/wge_top_func.sdc`` and ``constraints/wge_top_shift.sdc``),
which sign-off reads. Both set 5% derates early and late on cells and nets,
a setup uncertainty of 27 ps and a hold uncertainty of 8 ps, and a 320 ps
slew limit on all pins. The memories are derated a further 10% because their
models are typical only.

Functional mode
---------------

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 16 20

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Driver or load
   * - ``x_data``, ``x_valid``, ``dy_data``, ``dy_valid``, ``dw_ready``
     - ``clk``
     - 360 max, 0 min
     -
     - ``BUFx4_ASAP7_75t_L``
   * - ``x_ready``, ``dy_ready``, ``dw_data``, ``dw_valid``
     - ``clk``
     -
     - 440 max, 0 min
     - 5 fF
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_out_ready``
     - ``ring_clk``
     - 2,000 max, 0 min
     -
     - ``BUFx4_ASAP7_75t_L``
   * - ``ring_in_ready``, ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     -
     - 2,000 max, 0 min
     - 10 fF
   * - ``scan_in``
     - ``clk``
     - 360 max, 0 min
     -
     - ``BUFx4_ASAP7_75t_L``
   * - ``scan_en``
     - none
     - held at 0 by case analysis
     -
     - ``BUFx4_ASAP7_75t_L``
   * - ``scan_out``
     - ``clk``
     -
     - 440 max, 0 min
     - 5 fF
   * - ``scan_ring_in``, ``scan_ring_out``
     - ``ring_clk``
     - 360 max, 0 min
     - 440 max, 0 min
     - ``BUFx4_ASAP7_75t_L``, 5 fF
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 889 max to the first stage, no hold check
     -
     - ``BUFx4_ASAP7_75t_L``

On an X, dY or ``dw_ready`` input the router's data, after its clock to
output and its wire, must reach the pin within 360 ps of the reference edge
at SS, which leaves the block 502 ps to its register after the setup
uncertainty. On a ready or dW output
the router keeps 440 ps for its wire and setup, and the block delivers the
data within 422 ps. The minimum delays of 0 mean that the router's data may
change at the reference edge and that its capture may need no hold time
beyond that edge. The ring ports have 2.0 ns either way against the 5 ns
period. The timing holds for a driver as strong as a ``BUFx4_ASAP7_75t_L`` at
each input pin and the stated load at each output pin, so a weaker driver or
a longer wire at the pin is taken from the router's share.

Measured port slack
-------------------

Setup is given at SS and hold at FF, the corners at which each is worst, on
the release top in functional mode, from the timing sessions. The output hold of
the dW port agrees with its sign-off (36.8 ps at FF, 71.7 ps at SS).

==========================  ===========  ======================================  =========
Ports                       Setup, SS    Worst setup endpoint                    Hold, FF
==========================  ===========  ======================================  =========
X inputs                    75.9 ps      ``u_ingest.x_ready`` register           10.8 ps
dY inputs                   201.9 ps     ``u_ingest.dy_ready`` register          9.9 ps
``dw_ready``                80.1 ps      enable of the dW output clock gate      19.2 ps
``x_ready``, ``dy_ready``   180.9 ps     ``dy_ready``                            96.6 ps
dW outputs                  208.4 ps     ``dw_data[113]``                        36.8 ps
ring inputs                 2,290.0 ps   enable of the channels register's       14.2 ps
                                         clock gate
ring outputs                2,820.5 ps   ``ring_out_data[12]``                   49.9 ps
resets, maximum delay       803.8 ps     first stage of ``u_rst_sync``           not checked
==========================  ===========  ======================================  =========

Shift mode
----------

In shift mode both clocks run at 10 ns. Each input has 3,000 ps of input
delay and each output 3,000 ps of output delay (30% of the period), with
minimum delays of 0. The ring ports and ``scan_ring_in`` and
``scan_ring_out`` count from ``ring_clk``, all other ports from ``clk``, so
``scan_en`` must settle within 3 ns of a ``clk`` shift edge and is not meant to
switch at speed. Its SE pins on the ``ring_clk`` flops and the test enables of
the ring's six clock gates are held at 1 in shift mode and not timed, so
``scan_en`` must also settle at least one shift period (10 ns) before the next
``ring_clk`` edge. Inputs are driven by a
``BUFx4_ASAP7_75t_L`` and each output drives 5 fF. The resets and the
crossings keep their 889 ps maximum delays.

Test
====

All flops of both levels are mux-D scan flops (``SDFH``, with a QN output,
so each stage inverts and a chain of even length reads true). The top stitches the tiles' chains and its
``clk`` flops into 16 chains and its ``ring_clk`` flops into one more. Each
``clk`` chain holds three tile chains and a share of the top's flops. No
chain ends on a synchronizer's first stage. The tester shifts at 100 MHz on
both clocks with ``scan_en`` at 1, so filling the longest chain takes 3,166
cycles (31.7 us).

The lengths and polarities below are those of ``scripts/check_scan.py``,
which traced and simulated all chains of the release top and of the tile
sign-off's database. Both passed. Polarity is that of the scan output against
the scan input after the chain has filled.

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 28 10 10

   * - Chains
     - Ports
     - Clock
     - Content
     - Flops
     - Polarity
   * - top, 0 to 14
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk``
     - three tile chains and top flops
     - 3,164
     - true
   * - top, 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``clk``
     - three tile chains and top flops
     - 3,166
     - true
   * - top, ring
     - ``scan_ring_in``, ``scan_ring_out``
     - ``ring_clk``
     - top flops
     - 220
     - true
   * - tile, 0 to 3
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk``
     - tile flops
     - 863
     - inverted

The top holds 9,422 scan flops outside the tiles, 220 of them on
``ring_clk``, and each tile 3,452.
A capture cycle, with ``scan_en`` at 0, is covered by the functional
timing. No test patterns or fault coverage have been produced.

Software
========

A ``START`` whose configuration breaks a job limit sets ``CONFIG_ERROR`` and
starts nothing. The limits that software meets most often follow from the
buffers: ``W`` and ``W_out`` at most 64 (``W`` a multiple of 4), ``K_t``
times ``NQ`` at most 8, and at most 32 items. A job with more input channels
is split by input channel over several jobs, whose weights are disjoint. The
full list is in the specification (Job limits).

Around a compute reset software and the router must do the following:

#. Discard the dW beats of the aborted job, which stops without its last
   beats.
#. After ``rst_n`` rises, read ``STATUS`` until ``BUSY`` and ``DONE`` both
   read 0.
#. Let the router empty the X and dY streams of the aborted job. The block
   takes and discards those beats while no job is active.
#. Write ``START`` for the next job. The configuration registers keep their
   values across a compute reset, so a repeat of the same job needs no new
   configuration writes. The response comes after all tiles have left reset.
#. Let the router send the new job's X and dY data only after the ``START``
   response has come back on the ring.

A ring reset loses a packet held in the node, and a request lost that way
gets no response, so the ring master must issue it again. A ``START`` lost
this way may have started its job. Once the ring reset has ended, the ring
master reads ``STATUS``. ``BUSY`` 1 means that the job runs or that its start
request is still crossing. A compute side that is ready takes the request
within four ``clk`` cycles, and the first read after a ring reset is
answered at least three ring cycles after the request rose, so with ``clk``
at 889 ps ``BUSY`` 1 means that the job runs and its data can be sent. With
a slower ``clk`` the router sends the job's data no earlier than four ``clk``
periods after that read, since beats offered before the job starts are
discarded. The
configuration registers may be cleared too, so ``FRAME``, ``KERNEL`` and
``CHANNELS`` must be written again before the next ``START``.

Status
======

Release 1.6 is the build of commit ``87e3a04`` (record
``release_87e3a04``), made by one ``make signoff`` run from an empty build
folder in a clean checkout. Both levels were laid out again. The tile's
layout is the same as that of releases 1.4 and 1.5, with the same netlist,
extraction, abstract and timing views, so its figures are unchanged. The
top's ECO changed the clock tree. It trimmed the late edge of the tree,
taking pads off the latest register leaves, and took the lead chains of
tiles 2 and 3 out whole. The figures in this document, and the table below,
are those of the release 1.6 build, and the pin map is unchanged. The open
items are listed in ``signoff/pending``.

Each level was signed off in one run and reads ``SIGNOFF PASS``. The
project's clock-tree check fails, so the block is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Item
     - Result
     - Source
   * - tile sign-off
     - ``SIGNOFF PASS``, 28 checks, setup +1.5 ps at SS, hold +6.2 ps at FF
     - tile sign-off
   * - top sign-off
     - ``SIGNOFF PASS``, 30 checks. Setup +4.7 ps at SS, hold +8.0 ps at
       FF, slew 280.5 ps at SS (limit 320 ps), clock-pin slew 44.1 ps at
       TT, port skew 25.2 ps at SS, IR drop 1.90% (``VDD``),
       DRC, LVS and routing clean
     - release sign-off
   * - clock tree
     - Open. Register skew 57.0 ps at SS, within its 60 ps limit, and
       49.0 ps at FF against a limit of 40 ps. 9,615 hold buffers, 1.02 a
       flop (limit 1.0)
     - ``scripts/check_clock_tree.py`` on the release top
   * - flat timing with the tiles' netlists
     - Pass. Setup +4.7 ps at SS, hold +2.5 ps at FF, E3 to E4 skew at most
       7.3 ps at SS (tile 8) and 28.6 ps at FF (tile 2), limit 30 ps
     - ``scripts/check_flat_timing.py`` on the release top
   * - IR drop over both levels
     - Pass. ``VDD`` 2.02%, ``VSS`` 1.54% (limit 3%)
     - ``scripts/check_ir_sum.py`` on the release top
   * - feeds and channels
     - Pass. 16 of 16
     - ``scripts/check_floorplan.tcl`` on the release top's placement

The open items do not change the block's pins, and the pin map and port
budgets above hold on the release top. A further build will change the
insertion delays, the port slack and the power, and the tables of this
document are then read again from the new database and its sign-off.

These figures are estimates:

* Paths to or from a memory, because the memory models have a typical
  view only and are derated 10% either way at each corner.
* The power, the current and the IR drop, because the memories count with
  their models' clock-pin energy plus 1.8 mW each, the tiles with the power
  of their sign-off run, and the activity without glitches.
* The IR drop of the top, which holds for the bump sites above only.

The memory cells in the GDS are empty, because the kit's memory macros have
no layout, so DRC and LVS do not see inside them. Current density in the
grid is not judged by sign-off and was not checked.

Views
=====

``make handoff`` writes the views of both levels into
``build/handoff/wge_tile/`` and ``build/handoff/wge_top/``, and
``make handoff-tile`` or ``make handoff-top`` writes one level. It reads the
routed database of each level as it stands and rebuilds nothing, so the
routed top and the tile that it was built on (``TILE_VARIANT``, ``base`` by
default) must already be in the build folder. Each folder also holds a
manifest of its files and of the commit that they were made from.

=====================================  =====================================================
File                                   Content
=====================================  =====================================================
``LEVEL.gds``                          layout, the tile's layout merged into the top's
``LEVEL.lef``                          abstract
``LEVEL_SS.lib``, ``LEVEL_TT.lib``,    timing model of each corner
``LEVEL_FF.lib``
``LEVEL_SS_early.lib`` and the TT and  the same model with each clock-to-output table
FF copies                              lowered to the earliest arrival, read with
                                       ``read_liberty -min``
``LEVEL.v``                            netlist of the logic cells
``LEVEL_pg.v``                         netlist with the physical cells and the supplies
``LEVEL.spef``                         parasitics of the routed database
``LEVEL_func.sdc``,                    constraints of each mode, with the reference
``LEVEL_shift.sdc``                    register of the port delays named
=====================================  =====================================================

The models are written without derating. The integrator's own OCV
derate reaches the models' delay arcs but not their setup and hold tables,
so the top's input arcs leave out the top's own 5% derate on its internal
input and clock paths, up to 44 ps at SS and 16 to 31 ps at FF on the
release 1.0 top. The write fills each clock-to-output table from the latest
arrival, and the kit's pin capacitance ranges make the earliest arrival up
to 28 ps sooner at SS, which the early copies carry for hold. Run on the
release 1.0 top with its SS and FF models written again with the early
copies, ``scripts/check_port_model.py`` found the arcs within 4.0 ps of the
routed database at SS and within 5.3 ps at FF (``dy_ready``, on its long
output wire), against a 5 ps tolerance, so the check failed on that top. On the top of
the ``make signoff`` run of ``b9fc8db`` (record ``release_1_1``; ``make handoff`` and ``make
handoff-check`` in that build), every arc is within 1.8 ps at SS and 1.5 ps
at FF without derating, and 1.9 and 1.6 ps with it (``dw_valid``, clock to
output): ``port model: PASS``. On the release 1.6 top (``make handoff-top``
and ``make handoff-check`` in the release build) the check gave 2.4 ps
at SS and 2.0 ps at FF without derating, and 2.5 and 2.1 ps
with it (``dw_valid``, clock to output), and passed.

The kit's technology LEF has no overlap layer, so the top's abstract gives
the bounding box as its size and obstructs the notch on all routing layers.
The top's netlist instantiates ``wge_tile``, ``fakeram_256x64`` and
``fakeregfile_128x64``, so the integrator reads the tile's views and the
kit's memory views with the top's.
