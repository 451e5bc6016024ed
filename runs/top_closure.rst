===========================
Top closure at the causes
===========================

Release 1.0 left five sign-off groups of the top open (record
``release_1_0``). This record takes each miss to its cause in that build,
puts every fix that the causes justify into one rebuild of the top from
synthesis, and judges it at the tree, at global route, after detailed
routing and after the ECO. The tile is the release tile, unchanged. The
rebuild ran in the development build (variant ``c2`` of the top, placement
at eight threads, tree and global route at six, detailed route at eight,
the ECO at four and twelve), not in a ``make signoff`` from an empty folder.
It was built from commit ``0cd0041``; the notch keep-out on every layer
(``7522bc8``) was in force at the ECO's route only, the floorplan having
kept M2 and M3 clear.

Causes and fixes
----------------

Merged feed registers. All six pairs take the same dY word, stall and tile
reset, so synthesis merged the six feed register sets into one (128
``op_dy`` flops at ``g_feed[3]`` served all twelve tiles). From one place
that set missed setup at tile 7 by 24.2 ps and the slew limit at tile 7's
``op_dy`` pins. The RTL now marks the feed stage's registers to be kept;
synthesis gives 768 ``op_dy`` flops and 9,413 flops in all (8,753 before),
and the floorplan check places every feed register within 60 um of its
pair's pins with none shared.

Scan input into a tile. Each top chain began at a tile's ``scan_in`` pin.
The tiles' clock pins lead the top's registers by about 250 ps, so the
functional mode's 360 ps input budget left 30.6 ps too little at SS on
``scan_in[5]``. Each chain now opens on its own flop nearest the port.

Clock-pin slew and port skew. The global router takes the tree builder's
leaf nets as signals, on M2 and M3. One leaf buffer of
``u_shuffle.g_word[7]`` sat 66 um from its eight registers on 103 um of wire
(131.4 ps of slew at TT), and 69 pins on such leaves were over the 60 ps
limit. A last-level buffer spread over 138 um put ``u_drain.dw_valid`` and
two other port registers 46.9 ps after the mean at FF. ``clock.tcl`` now
moves every tree buffer more than 40 um from the centre of its loads there,
in two passes (18 and 2 buffers moved), and gives a register still more
than 40 um from its leaf a leaf of its own (45 registers).

VSS drop at ``clock_memory_10``. The memory's leaf buffer was placed at the
memory's clock pin and legalized just past the halo, 4.3 um of M1 rail from
the nearest M5 via stack, between two bump rows. The buffer now goes onto
the channel's nearest ground strap.

Notch spacing. The detailed router took a wire end to the notch's edge and
left an M2 via cover touching the notch's obstruction at ``dw_data[21]``.
With M2 and M3 kept clear along the notch, the rebuild's detailed route
ended with the same kind of marker on M4 at ``dw_data[19]``, so the strip
now covers M2 to M7 and is open only at the pins of each layer. The final
report deletes routing obstructions, so the ECO's route sets them again.

Clock tree. The leaf balance and the scan order by leaf of record
``top_leaf_balance`` are on.

Results
-------

The rebuild was judged at four points: the tree and global route with the
flow's estimates, a sign-off of the routed top before its ECO (slack,
electrical and clocks only), and the whole sign-off after the ECO, whose
figures are recorded in ``runs/signoff.csv`` (``signoff run --record``).
The release column is record ``release_1_0``.

==============================  ======================  ======================  ======================
Class                           Release 1.0             Rebuild, before ECO     Rebuild, after ECO
==============================  ======================  ======================  ======================
setup WNS at SS                 -30.6 ps, 3 endpoints   -14.5 ps, 4 endpoints   +5.1 ps
hold WNS at FF                  +7.1 ps                 -17.7 ps, 39 endpoints  -14.1 ps, 1 endpoint
data slew at SS (limit 320)     326.8 ps, 2 pins        343.4 ps, 9 pins        345.6 ps, 6 pins
clock-pin slew at TT (60)       131.4 ps, 69 pins       pass                    38.6 ps
port skew at FF (44.45)         46.9 ps, 3 registers    pass                    38.4 ps
static IR, VDD / VSS (2%)       1.83% / 2.04%           --                      1.82% / 1.38%
routing markers                 1 (M2)                  1 (M4, detailed route)  0
top flops                       8,753                   9,413                   9,413
hold buffers                    11,267 (1.29 a flop)    8,896 (0.95 a flop)     10,863 (1.15 a flop)
register skew, SS / FF          141.2 / 108.9 ps        --                      120.3 / 95.6 ps
E3 to E4, clock-tree check      -10.3 to +43.3 ps SS    -5.9 to +7.4 ps SS      -14.8 to +37.4 ps SS,
                                                        (estimate)              -9.7 to +31.1 ps FF
flat setup / hold               -59.6 / +6.9 ps         --                      +5.1 / -14.1 ps
flat E3 to E4, worst            +57.8 ps SS (tile 8)    --                      +48.7 ps SS (tile 5),
                                                                                -41.0 ps FF (tile 8)
cell area                       6,673.4 um2             --                      7,076 um2
power, TT                       210.2 mW                --                      214.1 mW
==============================  ======================  ======================  ======================

The top's sign-off after the ECO has slack and electrical open and
everything else passing. Setup passes at every corner and mode. Clock-pin slew, port skew, IR and routing pass, and their pending rows
are removed. The tile, signed off again because ``rtl/wge_feed.sv`` is in its
testbench's file list, passes as before (+1.5 / +6.2 ps).

What is left
------------

One hold miss at FF: ``u_shuffle.g_word[3].word[2]`` into
``g_feed[1].u_feed.op_x[66]``, -14.1 ps. The feed register's leaf carries
three leaf pads and arrives at 328 ps, 80 ps after the shuffle word's gated
leaf. The ECO repairs hold with a 12 ps margin on the flow's extraction, then
routes every net again, and sign-off read this path at least 26 ps worse than
the repair did.

Six pins over the slew limit at SS, up to 345.6 ps, all in
``u_shuffle.g_word[2]`` and the buffers in front of it. The ECO's slew repair
also worked on the extraction from before its own reroute.

E3 to E4 at the tiles. The tile leads are set on placement estimates with
the leaves of the feed registers padded to their group's latest leaf. Once
routed, the feed registers of pairs 0, 2, 3 and 4 lead or lag their tiles by
31 to 49 ps at SS, so seven tiles are outside 30 ps in flat timing.

Hold buffers. 8,896 before detailed routing (0.95 a flop), 10,863 after the
ECO, against one a flop.

These four are the next work: the ECO's repair on parasitics extracted after
its own route (or a second, short repair pass on them), and the tile leads
set again on the routed tree.

.. image:: ../doc/images/wge_top_closure.png
   :width: 400

The picture was made with ``scripts/layout_picture.py`` from the rebuild's
``6_final.gds`` after the ECO. Log lines are in
``runs/top_closure_excerpt.txt``.

Not run
-------

The hand-off views and ``make handoff-check`` were not run on this top.
The power split by class (``doc/power.rst``) was not run on it either; its
sign-off reads 214.1 mW at TT. This rebuild is not a ``make signoff`` from an
empty folder, so its stage times are not a release figure.
