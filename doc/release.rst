====================
Aeolian-WGE releases
====================

Release 1.6
===========

Release 1.6 delivers ``wge_top``, the 3D convolution weight-gradient engine,
as one hard block for the compute cluster: twelve hardened ``wge_tile``
instances, ten line and dY buffers and four accumulator banks under an
L-shaped top level, on ASAP7 at 1.125 GHz (889 ps). It is the first release
built by one ``make signoff`` since release 1.4: both levels were laid out
from an empty build folder in a clean checkout of one commit, and both read
``SIGNOFF PASS``. Flat timing passes again, and the register skew at SS is
within its limit again. The project's clock-tree check still fails on the
register skew at FF and on hold buffers per flop, so the design is not
signed off.

Changes from release 1.5:

* The top's ECO trims the late edge of the clock tree: every register leaf
  planned after the latest leaf that has no pad left gives up pads, whole
  chains included. In release 1.5 one leaf of ``u_shuffle.g_word[9]``,
  behind a single pad that the leaf pass had to keep, set the register skew
  at SS.
* The ECO's tile lead may take a tile's whole lead chain out, and reads its
  ``op_load`` figure with the offset at which flat timing reads it. Tiles 2
  and 3, behind the corner repeater of the L, have three pads; with the
  first one kept, tile 2's E3 to E4 read 39.2 ps at FF in release 1.5.
* The record of sign-off figures takes the top's area, wire, power and cell
  count of release 1.5.

No RTL, constraint or flow setting of either level changed; the tile's
layout equals release 1.4's (same netlist, extraction, abstract and
timing views), and the top's flow repeats release 1.5's to the ECO.

Run of record
-------------

The release run is one ``make signoff`` from a clean checkout of ``87e3a04``
with an empty build folder, on 15 cores and 47 GiB, from 2026-12-26
19:41:27 to 2026-12-27 01:46:41 UTC (6 h 05 min). It ended with the
clock-tree check as its only failed step. The run record is
``runs/release_87e3a04.rst``, with the stage times. The tag ``v1.6`` stands
on a later commit that adds the documents and records of this run.

Targets
-------

===========================================  =======================  ==========================================
Target                                       Limit                    Release 1.6
===========================================  =======================  ==========================================
tile sign-off                                ``SIGNOFF PASS``         ``SIGNOFF PASS``, 28 checks
tile setup and hold, SS and FF               >= 0                     +1.5 ps, +6.2 ps
top sign-off                                 ``SIGNOFF PASS``         ``SIGNOFF PASS``, 30 checks
top setup, SS                                >= 0                     +4.7 ps
top hold, FF and TT                          >= 0                     +8.0 ps, +13.3 ps
top shift mode, setup SS and hold FF         >= 0                     +657.6 ps, +8.0 ps
top data slew, SS                            <= 320 ps                280.5 ps
top port skew, worst corner                  <= 44.45 ps              25.2 ps (SS)
routing markers at the top                   0                        0
IR drop at the top, worst rail               <= 2%                    1.90% (``VDD``)
IR drop, both levels summed                  <= 3% a rail             2.02% VDD, 1.54% VSS
throughput, sustained workload               >= 90%                   92.2%
operand latency, every tile                  4 edges                  4 edges at all twelve tiles
SLVT share, tile and top                     <= 35%                   3.0%, 3.5%
scan shift, every chain                      all chains               4 tile chains, 17 top chains
feeds and channels                           floorplan rules          16 of 16
E3 to E4 in flat timing, SS and FF           <= 30 ps                 7.3 ps SS (tile 8), 28.6 ps FF (tile 2)
flat setup SS and hold FF                    >= 0                     +4.7 ps, +2.5 ps
register clock skew, SS and FF               <= 60 ps, 40 ps          57.0 ps, 49.0 ps (open at FF)
hold buffers at the top                      <= 1 a flop              9,615, 1.02 a flop (open)
===========================================  =======================  ==========================================

Every figure is from the release run (``runs/release_87e3a04.rst``).

Open items
----------

=====================  =========================================  ===================================================
Item                   Figure                                     Cause
=====================  =========================================  ===================================================
register skew at FF    49.0 ps                                    the lone far register
                                                                  ``u_ingest.dy_write_address[0]`` 7.4 ps after the
                                                                  rest, and the port groups' deliberate lead
hold buffers           9,615, 1.02 a flop                         paths between clock groups that share only the
                                                                  first tree buffers
``scan_en`` ring side  not timed                                  sign-off takes the tester's ``clk`` edge into a
                                                                  ``ring_clk`` pin for a crossing
=====================  =========================================  ===================================================

All stand in ``signoff/pending``. The hand-off views of both levels, the
integration figures and the power split were made from this build.

Release 1.5
===========

Release 1.5 delivers ``wge_top``, the 3D convolution weight-gradient engine,
as one hard block for the compute cluster: twelve hardened ``wge_tile``
instances, ten line and dY buffers and four accumulator banks under an
L-shaped top level, on ASAP7 at 1.125 GHz (889 ps). Both levels read
``SIGNOFF PASS``. The project's clock-tree check fails on register skew and
hold buffers per flop, and its flat timing on E3 to E4 at one tile, so the
design is not signed off.

Changes from release 1.4:

* The ring node raises a start request only while a ``START`` to itself is
  held, so a power-up state with ``ring_clk`` starting after ``rst_n``
  starts no job from one flop, and the rule on the order of the resets is
  withdrawn.
* A ring reset clears a start request that the compute side is not ready
  to take, so the request is known after reset and a ``START`` sent after
  both resets is answered.
* A ring reset keeps a ``START`` pending while its request or acknowledge
  is up, so ``STATUS`` reads ``BUSY`` from the ``START`` on at any clock
  ratio.
* The top's ECO balances whole clock-gate groups on the routed parasitics,
  which closes the top's hold at FF and halves the register skew of
  release 1.4. Its touch-up takes the notch keep-out strips out of the
  database.

Run of record
-------------

The top was laid out again from an empty top folder in a clean checkout, on
15 cores and 47 GiB, on 2026-12-26 from 12:44:20 UTC: its flow on the files
of ``f7661db`` and its ECO, from 14:51:27, on those of ``3e33c2c``, which
differ from ``f7661db`` in the ECO's scripts, tests, documents and a comment
of the RTL. The tile is the layout of the release 1.4 build, whose RTL,
constraints and flow files are unchanged, and its sign-off and checks ran
again in this build. The top reached its first sign-off in 4 h 05 min. The
run record is ``runs/release_3e33c2c.rst``, with the stage times. The tag
``v1.5`` stands on a later commit that adds the documents and records of
this run.

Targets
-------

===========================================  =======================  ==========================================
Target                                       Limit                    Release 1.5
===========================================  =======================  ==========================================
tile sign-off                                ``SIGNOFF PASS``         ``SIGNOFF PASS``, 28 checks
tile setup and hold, SS and FF               >= 0                     +1.5 ps, +6.2 ps
tile ``scan_en`` in shift, SS and FF         >= 0                     +5,960.9 ps, +18.0 ps
top sign-off                                 ``SIGNOFF PASS``         ``SIGNOFF PASS``, 30 checks
top setup, SS                                >= 0                     +3.8 ps
top hold, FF and TT                          >= 0                     +9.2 ps, +12.4 ps
top ``scan_en`` in shift, SS and FF          >= 0                     +5,163.8 ps, +39.7 ps
top data slew, SS                            <= 320 ps                278.2 ps
top port skew, worst corner                  <= 44.45 ps              25.6 ps (SS)
routing markers at the top                   0                        0
IR drop at the top, worst rail               <= 2%                    1.90% (``VDD``)
IR drop, both levels summed                  <= 3% a rail             2.03% VDD, 1.54% VSS
throughput, sustained workload               >= 90%                   92.2%
operand latency, every tile                  4 edges                  4 edges at all twelve tiles
SLVT share, tile and top                     <= 35%                   3.0%, 3.5%
scan shift, every chain                      all chains               4 tile chains, 17 top chains
feeds and channels                           floorplan rules          16 of 16
E3 to E4 in flat timing, SS and FF           <= 30 ps                 26.4 ps SS, 39.2 ps FF at tile 2 (open)
flat setup SS and hold FF                    >= 0                     +3.8 ps, +5.7 ps
register clock skew, SS and FF               <= 60 ps, 40 ps          68.4 ps, 53.6 ps (open)
hold buffers at the top                      <= 1 a flop              9,605, 1.02 a flop (open)
===========================================  =======================  ==========================================

Every figure is from the release run (``runs/release_3e33c2c.rst``).

Open items
----------

=====================  =========================================  ===================================================
Item                   Figure                                     Cause
=====================  =========================================  ===================================================
register skew          68.4 ps SS, 53.6 ps FF                     one leaf of ``u_shuffle.g_word[9]`` late, and the
                                                                  port groups' deliberate lead at SS
hold buffers           9,605, 1.02 a flop                         paths between clock groups that share only the
                                                                  first tree buffers
E3 to E4, tile 2       39.2 ps at FF                              the tile lead keeps the first of the tile's pads
``scan_en`` ring side  not timed                                  sign-off takes the tester's ``clk`` edge into a
                                                                  ``ring_clk`` pin for a crossing
=====================  =========================================  ===================================================

All stand in ``signoff/pending``. The top's hand-off views, the integration
figures and the power split were made from this build; the tile's views are
those of the release 1.4 build, whose layout the tile keeps.

Release 1.4
===========

Release 1.4 delivers ``wge_top``, the 3D convolution weight-gradient engine,
as one hard block for the compute cluster: twelve hardened ``wge_tile``
instances, ten line and dY buffers and four accumulator banks under an
L-shaped top level, on ASAP7 at 1.125 GHz (889 ps). The tile reads ``SIGNOFF PASS``.
The top reads ``SIGNOFF FAIL`` on hold at FF (-0.6 ps on five endpoints)
and on one routing marker, which a closing stage then removed, and its
clock-tree and flat-timing checks fail.
The design is not signed off, and this release is a step back from release
1.3 at the top, whose sign-off passed.

Changes from release 1.3:

* The ring node holds a ``START`` that it takes during a compute reset until
  every tile has left reset, then starts the job and answers. Release 1.3
  answered it at once and started no job.
* ``STATUS`` can no longer read ``BUSY`` 0 and ``DONE`` 0 at the end of a
  job that completed. Busy and done now cross as copies in which done rises
  two ``clk`` periods before busy falls.
* A compute reset no longer clears a ``STALLS`` snapshot that the node is
  waiting to send.
* A ring reset keeps a start request that the compute side may still take,
  so the job's copy of the configuration no longer depends on the ratio of
  the clocks.
* Sign-off times ``scan_en`` in shift mode at both levels, 3 ns from a
  ``clk`` shift edge. At the top its pins on the ``ring_clk`` side stay held
  at 1 and untimed (open item below).

The specification, interface and integration notes state these behaviours,
and fifteen statements of theirs that were false or left the reader to guess
are corrected. No power or area work is part of this release.

Run of record
-------------

The release run is one ``make signoff`` from a clean checkout with an empty
build folder, on 15 cores and 47 GiB, from 2026-12-26 04:21:53 to 10:12:12
UTC (5 h 50 min). It started at commit ``a08f439`` and the checkout was
moved to ``6b7477b`` before the top's flow began. The two commits differ
only in documents, a comment and the top's shift constraints, which no stage
had read yet, so every stage read the files of ``6b7477b``. The record file
``runs/signoff.csv`` was renewed for the figures that the shift constraints
move (the tile's exceptions and timed endpoints, the top's timed and
excepted endpoints) by the command's ``--record`` on the same build. The
run record is ``runs/release_6b7477b.rst``, with the stage times. The tag
``v1.4`` stands on a later commit that adds the documents and records of
this run.

Targets
-------

===========================================  =======================  ==========================================
Target                                       Limit                    Release 1.4
===========================================  =======================  ==========================================
tile sign-off                                ``SIGNOFF PASS``         ``SIGNOFF PASS``, 28 checks
tile setup and hold, SS and FF               >= 0                     +1.5 ps, +6.2 ps
tile ``scan_en`` in shift, SS and FF         >= 0                     +5,960.9 ps, +18.0 ps
top sign-off                                 ``SIGNOFF PASS``         ``SIGNOFF FAIL``, 28 of 30 checks
top setup, SS                                >= 0                     +4.8 ps
top hold, FF and TT                          >= 0                     -0.6 ps (open), +4.4 ps
top ``scan_en`` in shift, SS and FF          >= 0                     +5,256.8 ps, +16.6 ps
top data slew, SS                            <= 320 ps                311.6 ps
top port skew, worst corner                  <= 44.45 ps              33.8 ps (SS)
routing markers at the top                   0                        1, 0 after the closing stage
IR drop at the top, worst rail               <= 2%                    1.95% (``VDD``)
IR drop, both levels summed                  <= 3% a rail             2.07% VDD, 1.53% VSS
throughput, sustained workload               >= 90%                   92.2%
operand latency, every tile                  4 edges                  4 edges at all twelve tiles
SLVT share, tile and top                     <= 35%                   3.0%, 3.7%
scan shift, every chain                      all chains               4 tile chains, 17 top chains
feeds and channels                           floorplan rules          16 of 16
E3 to E4 in flat timing, SS and FF           <= 30 ps                 24.6 ps SS, 20.9 ps FF
flat setup SS and hold FF                    >= 0                     +4.8 ps, -0.6 ps (open)
register clock skew, SS and FF               <= 60 ps, 40 ps          131.6 ps, 92.2 ps (open)
hold buffers at the top                      <= 1 a flop              12,169, 1.29 a flop (open)
release build time                           about 5 h                5 h 50 min
===========================================  =======================  ==========================================

Every figure is from the release run (``runs/release_6b7477b.rst``).

Open items
----------

=====================  =========================================  ===================================================
Item                   Figure                                     Cause
=====================  =========================================  ===================================================
top hold at FF         -0.6 ps on five endpoints                  gated registers of the ingest clocked late; the
                                                                  ECO's views passed the paths, and the cells on
                                                                  them are LVT with no slower flavour
register skew          131.6 ps SS, 92.2 ps FF                    the ingest's gated write subtrees built late by the
                                                                  clock stage, out of the leaf balance's reach
hold buffers           12,169, 1.29 a flop                        as in release 1.3, paths between clock groups
``scan_en`` ring side  not timed                                  sign-off takes the tester's ``clk`` edge into a
                                                                  ``ring_clk`` pin for a crossing
=====================  =========================================  ===================================================

All stand in ``signoff/pending``. The routing marker of the release run,
a wire end of ``dw_data[78]`` at a notch keep-out strip, is gone once
``make top-eco-close`` takes the strips out of the database, as a sign-off
of that database showed. The top's hand-off views, integration
figures and power split were not made again from this build, and the
integration notes and power document keep those of release 1.3.

Release 1.3
===========

Release 1.3 delivers ``wge_top``, the 3D convolution weight-gradient engine,
as one hard block for the compute cluster: twelve hardened ``wge_tile``
instances, ten line and dY buffers and four accumulator banks under an
L-shaped top level, on ASAP7 at 1.125 GHz (889 ps). Both levels read
``SIGNOFF PASS`` from one ``make signoff`` run of 4 h 31 min, and every
project check passes but the top's clock-tree check, which fails on register
skew at FF and on hold buffers per flop. The design is not signed off.

The one change from release 1.2 is in the top's ECO: before any repair it
sets the clock again on the routed parasitics, each register leaf toward its
group's median and each tile's lead toward its pair's feed registers
(implementation, ECO). The clock stage balances the tree on the placement
estimate, and the routed leaves of release 1.2 arrived -31 to +88 ps from
it. With the change, flat timing passes at every tile, the register skew at
SS falls from 129.9 to 59.2 ps, and the top carries 1,023 fewer hold
buffers.

Run of record
-------------

The release run is one ``make signoff`` from a clean checkout of commit
``6100a76`` with an empty build folder, on 15 cores and 47 GiB, from
2026-12-25 08:59:15 to 13:30:07 UTC. The tag ``v1.3`` stands on a later
commit that adds the documents and records of this run. None of the files
that the build reads differs from ``6100a76`` except ``signoff/pending``,
whose keys are one fewer, so the verdicts and figures stand. The run
record is ``runs/release_6100a76.rst``, with the stage times.

Targets
-------

===========================================  =======================  ==========================================
Target                                       Limit                    Release 1.3
===========================================  =======================  ==========================================
tile sign-off                                ``SIGNOFF PASS``         ``SIGNOFF PASS``, 28 checks
tile setup and hold, SS and FF               >= 0                     +1.5 ps, +6.2 ps
tile die area                                <= 4,484 um2             4,483.6 um2
top sign-off                                 ``SIGNOFF PASS``         ``SIGNOFF PASS``, 30 checks
top die area                                 <= 147,830 um2           147,825 um2
top setup, SS                                >= 0                     +11.5 ps
top hold, FF and TT                          >= 0                     +5.7 ps, +14.1 ps
top data slew, SS                            <= 320 ps                318.6 ps
top port skew, worst corner                  <= 44.45 ps              21.3 ps (SS)
IR drop at the top, worst rail               <= 2%                    1.88% (``VDD``)
IR drop, both levels summed                  <= 3% a rail             2.01% VDD, 1.58% VSS
throughput, sustained workload               >= 90%                   92.2%
operand latency, every tile                  4 edges                  4 edges at all twelve tiles
SLVT share, tile and top                     <= 35%                   3.0%, 3.2%
scan shift, every chain                      all chains               4 tile chains, 17 top chains
feeds and channels                           floorplan rules          16 of 16
DRC and LVS, both levels                     clean                    clean (DRC on sign-off's windows)
E3 to E4 in flat timing, SS and FF           <= 30 ps                 +20.9 ps SS, +13.3 ps FF
flat setup SS and hold FF                    >= 0                     +11.5 ps, +4.1 ps
register clock skew at SS                    <= 60 ps                 59.2 ps
release build time                           about 5 h                4 h 31 min
register clock skew at FF                    <= 40 ps                 64.1 ps (open)
hold buffers at the top                      <= 1 a flop              11,065, 1.18 a flop (open)
===========================================  =======================  ==========================================

Every figure is from the release run (``runs/release_6100a76.rst``).

Open items
----------

=====================  =========================================  ===================================================
Item                   Figure                                     Cause
=====================  =========================================  ===================================================
register skew at FF    64.1 ps (limit 40 ps)                      the ten latest registers hang on one leaf, whose
                                                                  lag is the routed wire of the tree net above it;
                                                                  the ECO's leaf balance keeps that net as routed
                                                                  and could take out four of the leaf's five pads
hold buffers           11,065, 1.18 a flop (limit 1.0)            8,933 from the clock stage, mostly on paths
                                                                  between clock groups that share only the first
                                                                  tree buffers, so the 5% derate takes almost their
                                                                  whole clock paths
=====================  =========================================  ===================================================

Both stand in ``signoff/pending`` under the project's check
``check_clock_tree``, after four attempts (record ``top_tile_lead``).

Known limitations
-----------------

* A job is limited to W and W_out of at most 64 and to K_t times NQ of at
  most 8, and a start beyond either is refused with ``CONFIG_ERROR``
  (specification, Job limits).
* The SRAM views are typical-only abstracts. Their power is the
  specification's 1.8 mW a macro, an estimate, and their timing is the same
  at every corner.
* The top's Liberty models are written without derating. On this top they
  match the routed database within 1.8 ps at SS and 1.5 ps at FF (integration
  notes, Views).
* One mutant of the top survives, an inverted clock at the
  configuration-copy gate, which no port or register can observe
  (verification, Surviving mutant of the top).
* Sign-off's DRC runs on 305 of the top's 1,521 windows, as the command
  does by default. Current density in the grid is not judged.
* The worst data slew at SS is 318.6 ps, 1.4 ps under its limit.

Release 1.2
===========

Release 1.2 delivers ``wge_top``, the 3D convolution weight-gradient engine,
as one hard block for the compute cluster: twelve hardened ``wge_tile``
instances, ten line and dY buffers and four accumulator banks under an
L-shaped top level, on ASAP7 at 1.125 GHz (889 ps). Both levels read
``SIGNOFF PASS`` from one ``make signoff`` run of 4 h 22 min. The design is
not signed off, because two of the project's own checks fail: the top's
clock tree (register skew and hold buffers per flop) and flat timing (E3 to
E4 at five tiles at SS and one at FF). Each has had three attempts and
stands in ``signoff/pending`` with its figure and cause.

The one change from release 1.1 is in the top's flow: its global route
stage repairs setup alone, and hold is repaired in the clock stage and the
ECO (implementation, Global route). That takes about 55 minutes off the
build and 545 hold buffers off the top, for less margin at sign-off.

Run of record
-------------

The release run is one ``make signoff`` from a clean checkout of commit
``6abb23e`` with an empty build folder, on 15 cores and 47 GiB, from
2026-12-25 03:25:56 to 07:47:32 UTC. The tag ``v1.2`` stands on a later
commit that adds the documents and records of this run. None of the files
that the build reads differs from ``6abb23e`` except the reasons in
``signoff/pending``, with the same keys, so the verdicts and figures stand.
The run record is ``runs/release_6abb23e.rst``, with the stage times.

Targets
-------

===========================================  =======================  ==========================================
Target                                       Limit                    Release 1.2
===========================================  =======================  ==========================================
tile sign-off                                ``SIGNOFF PASS``         ``SIGNOFF PASS``, 28 checks
tile setup and hold, SS and FF               >= 0                     +1.5 ps, +6.2 ps
tile die area                                <= 4,484 um2             4,483.6 um2
top sign-off                                 ``SIGNOFF PASS``         ``SIGNOFF PASS``, 30 checks
top die area                                 <= 147,830 um2           147,825 um2
top setup, SS                                >= 0                     +3.7 ps
top hold, FF and TT                          >= 0                     +0.6 ps, +13.4 ps
top data slew, SS                            <= 320 ps                303.1 ps
top port skew, worst corner                  <= 44.45 ps              24.7 ps (SS)
IR drop at the top, worst rail               <= 2%                    1.88% (``VDD``)
IR drop, both levels summed                  <= 3% a rail             2.01% VDD, 1.58% VSS
throughput, sustained workload               >= 90%                   92.2%
operand latency, every tile                  4 edges                  4 edges at all twelve tiles
SLVT share, tile and top                     <= 35%                   3.0%, 3.1%
scan shift, every chain                      all chains               4 tile chains, 17 top chains
feeds and channels                           floorplan rules          16 of 16
DRC and LVS, both levels                     clean                    clean (DRC on sign-off's windows)
release build time                           about 5 h                4 h 22 min
register clock skew, SS and FF               <= 60 ps, 40 ps          129.9 ps, 106.3 ps (open)
hold buffers at the top                      <= 1 a flop              12,088, 1.28 a flop (open)
E3 to E4 in flat timing, SS and FF           <= 30 ps                 +46.1 ps SS, +30.2 ps FF at tile 8 (open)
===========================================  =======================  ==========================================

Every figure is from the release run (``runs/release_6abb23e.rst``).

Open items
----------

=====================  =========================================  ===================================================
Item                   Figure                                     Cause
=====================  =========================================  ===================================================
register skew          129.9 ps SS, 106.3 ps FF (60, 40 ps)       the tree builder's last-level nets spread the
                                                                  leaves inside each group
hold buffers           12,088, 1.28 a flop (limit 1.0)            the leaf spread, the repair at the clock stage on
                                                                  placement estimates (8,933 buffers), and the
                                                                  ECO's repair of the port paths against a
                                                                  reference register about 19 ps early
E3 to E4               +46.1 ps SS at tile 8, five tiles over     the tile leads are set on placement estimates,
                       30 ps at SS, tile 8 at +30.2 ps at FF      and the feed registers' leaves drift once routed
=====================  =========================================  ===================================================

All three stand in ``signoff/pending`` under the project's checks
``check_clock_tree`` and ``check_flat_timing``.

Known limitations
-----------------

* A job is limited to W and W_out of at most 64 and to K_t times NQ of at
  most 8, and a start beyond either is refused with ``CONFIG_ERROR``
  (specification, Job limits).
* The SRAM views are typical-only abstracts. Their power is the
  specification's 1.8 mW a macro, an estimate, and their timing is the same
  at every corner.
* The top's Liberty models are written without derating. On this top they
  match the routed database within 1.8 ps at SS and 1.4 ps at FF (integration
  notes, Views).
* One mutant of the top survives, an inverted clock at the
  configuration-copy gate, which no port or register can observe
  (verification, Surviving mutant of the top).
* Sign-off's DRC runs on 305 of the top's 1,521 windows, as the command
  does by default. Current density in the grid is not judged.
* The top meets sign-off with little margin (setup +3.7 ps at SS, hold
  +0.6 ps at FF).

Release 1.1
===========

Release 1.1 delivers ``wge_top``, the 3D convolution weight-gradient engine,
as one hard block for the compute cluster: twelve hardened ``wge_tile``
instances, ten line and dY buffers and four accumulator banks under an
L-shaped top level, on ASAP7 at 1.125 GHz (889 ps). Both levels read
``SIGNOFF PASS`` from one ``make signoff`` run. The design is not signed
off, because two of the project's own checks fail: the top's clock tree
(register skew and hold buffers per flop) and flat timing (E3 to E4 at five
tiles at SS). Each has had three attempts and stands in ``signoff/pending``
with its figure and cause.

Run of record
-------------

The release run is one ``make signoff`` from a clean checkout of commit
``3564782`` with an empty build folder, on 15 cores and 47 GiB, from
2026-12-24 21:20:19 to 2026-12-25 03:02:06 UTC. The tag ``v1.1`` stands on a later commit that adds the
documents and records of this run. Of the files that the build reads, only
the reasons in ``signoff/pending`` differ from ``3564782``, with the same
keys, so the verdicts and figures stand. The run record is
``runs/release_3564782.rst``.

The run took 5 h 42 min, more than the five hours that the release build is
allowed. Its stages are in the record. The top's global route spends 53
minutes in a hold repair whose buffers the ECO judges again, and record
``top_grt_hold`` shows that leaving it out saves about 55 minutes.

Targets
-------

===========================================  =======================  ==========================================
Target                                       Limit                    Release 1.1
===========================================  =======================  ==========================================
tile sign-off                                ``SIGNOFF PASS``         ``SIGNOFF PASS``, 28 checks
tile setup and hold, SS and FF               >= 0                     +1.5 ps, +6.2 ps
tile die area                                <= 4,484 um2             4,483.6 um2
top sign-off                                 ``SIGNOFF PASS``         ``SIGNOFF PASS``, 30 checks
top die area                                 <= 147,830 um2           147,825 um2
top setup, SS                                >= 0                     +9.0 ps
top hold, FF and TT                          >= 0                     +2.9 ps, +11.9 ps
top data slew, SS                            <= 320 ps                299.7 ps
top port skew, worst corner                  <= 44.45 ps              27.4 ps (FF)
IR drop at the top, worst rail               <= 2%                    1.88% (``VDD``)
IR drop, both levels summed                  <= 3% a rail             2.01% VDD, 1.58% VSS
throughput, sustained workload               >= 90%                   92.2%
operand latency, every tile                  4 edges                  4 edges at all twelve tiles
SLVT share, tile and top                     <= 35%                   3.0%, 3.1%
scan shift, every chain                      all chains               4 tile chains, 17 top chains
feeds and channels                           floorplan rules          16 of 16
DRC and LVS, both levels                     clean                    clean (DRC on sign-off's windows)
register clock skew, SS and FF               <= 60 ps, 40 ps          135.7 ps, 108.8 ps (open)
hold buffers at the top                      <= 1 a flop              12,633, 1.34 a flop (open)
E3 to E4 in flat timing, SS and FF           <= 30 ps                 +45.3 ps SS at tile 8 (open)
===========================================  =======================  ==========================================

Every figure is from the release run (``runs/release_3564782.rst``).

Open items
----------

=====================  =========================================  ===================================================
Item                   Figure                                     Cause
=====================  =========================================  ===================================================
register skew          135.7 ps SS, 108.8 ps FF (60, 40 ps)       the tree builder's last-level nets spread the
                                                                  leaves inside each group
hold buffers           12,633, 1.34 a flop (limit 1.0)            the leaf spread, the repair at the clock stage on
                                                                  placement estimates, a second repair at global
                                                                  route, and the ECO's repair of the port paths
                                                                  against a reference register about 19 ps early
E3 to E4               +45.3 ps SS at tile 8, five tiles over     the tile leads are set on placement estimates,
                       30 ps at SS, none at FF                    and the feed registers' leaves drift once routed
release build time     5 h 42 min against about 5 h               a probe beside the top's detailed route, and the
                                                                  hold repair at global route (record
                                                                  ``top_grt_hold``)
=====================  =========================================  ===================================================

The first three stand in ``signoff/pending`` under the project's checks
``check_clock_tree`` and ``check_flat_timing``.

Known limitations
-----------------

* A job is limited to W and W_out of at most 64 and to K_t times NQ of at
  most 8, and a start beyond either is refused with ``CONFIG_ERROR``
  (specification, Job limits).
* The SRAM views are typical-only abstracts. Their power is the
  specification's 1.8 mW a macro, an estimate, and their timing is the same
  at every corner.
* The top's Liberty models are written without derating. On this top they
  match the routed database within 1.8 ps at SS and 1.5 ps at FF (integration
  notes, Views).
* One mutant of the top survives, an inverted clock at the
  configuration-copy gate, which no port or register can observe
  (verification, Surviving mutant of the top).
* Sign-off's DRC runs on 305 of the top's 1,521 windows, as the command
  does by default. Current density in the grid is not judged.

Release 1.0
===========

Release 1.0 delivers ``wge_top``, the 3D convolution weight-gradient engine,
as one hard block for the compute cluster: twelve hardened ``wge_tile``
instances, ten line and dY buffers and four accumulator banks under an
L-shaped top level, on ASAP7 at 1.125 GHz (889 ps). The tile is signed off.
The top is routed to GDS with its one ECO stage and is not signed off. Its
open items are listed below with their figures and causes.

Run of record
-------------

The release run is one ``make signoff`` from a clean checkout of commit
``ba01d98`` with an empty build folder, on 15 cores and 47 GiB, from
2026-12-23 20:50:25 UTC. The tag ``v1.0`` stands on a later commit that adds
the documents, records and measurement scripts of this run. Of the files
that the build reads, only the reasons in ``signoff/pending`` differ from
``ba01d98``, with the same keys, so the verdicts and figures stand. The run
record is ``runs/release_1_0.rst``.

The run took 4 h 22 min, within the five hours that the release build is
allowed: 53 minutes for the tile to its views, 1 h 50 min for the top's flow
on eight threads, 1 h 8 min for the top's ECO and 22 minutes for the top's
sign-off, with the tile's sign-off and the simulations beside the top's
flow.

Contents
--------

==============================  ===============================================================
Item                            Where
==============================  ===============================================================
RTL, one module a file          ``rtl/``, frozen since ``77ff3c8``
reference model and cases       ``model/``, ``tests/cases/``
testbench and unit benches      ``tb/``, ``tests/``
constraints per level and mode  ``constraints/``
flow, floorplan, clock, ECO     ``flow/``, ``Makefile``
sign-off configurations         ``signoff/`` (limits copied unchanged from the locked set)
own checks                      ``scripts/``
documents                       ``doc/``: specification, interface, hub, implementation,
                                verification, design review, power, integration notes
hand-off views                  ``make handoff`` (generated, not committed)
==============================  ===============================================================

Targets
-------

===========================================  =======================  ==========================================
Target                                       Limit                    Release 1.0
===========================================  =======================  ==========================================
tile sign-off                                ``SIGNOFF PASS``         ``SIGNOFF PASS``, 28 checks
tile setup and hold, SS and FF               >= 0                     +1.5 ps, +6.2 ps
tile die area                                <= 4,484 um2             4,483.6 um2
top sign-off                                 ``SIGNOFF PASS``         ``SIGNOFF FAIL``, 24 checks pass
top die area                                 <= 147,830 um2           147,825 um2
top hold, FF and TT                          >= 0                     +7.1 ps, +13.1 ps
top setup, SS                                >= 0                     -30.6 ps on 3 endpoints
throughput, sustained workload               >= 90%                   92.2%
operand latency, every tile                  4 edges                  4 edges at all twelve tiles
IR drop, both levels summed                  <= 3% a rail             1.96% VDD, 2.19% VSS
SLVT share, tile and top                     <= 35%                   3.0%, 3.1%
scan shift, every chain                      all chains               4 tile chains, 17 top chains
DRC and LVS, both levels                     clean                    clean
===========================================  =======================  ==========================================

Every figure is from the release run (``runs/release_1_0.rst``).

Open items
----------

Each item stands in ``signoff/pending`` with its figure from the release
run, except the record of figures, which fails the top's sign-off outright.

=====================  =========================================  ===================================================
Item                   Figure                                     Cause
=====================  =========================================  ===================================================
top setup              -30.6 ps at SS on 3 endpoints              ``scan_in[5]`` into tile 11 in functional mode,
                                                                  and the ``op_dy`` register set that synthesis
                                                                  merges across the pairs, into tiles 7 and 6
top data slew          326.8 ps on 2 pins (limit 320 ps)          the merged ``op_dy`` register set
top clock-pin slew     131.4 ps at TT on 69 pins (limit 60 ps)    one leaf of ``u_shuffle.g_word[7]``
top port skew          46.9 ps at FF (limit 44.45 ps)             ``u_drain.dw_valid`` and the adder's output
                                                                  registers on the latest leaves
top IR drop, VSS       2.04% (limit 2%)                           the drop at ``clock_memory_10``
top routing            1 M2 spacing marker                        the ``dw_data[21]`` pin beside the notch's
                                                                  obstruction
record of figures      4 of 19 figures moved                      ``runs/signoff.csv`` holds the former top
register skew          141.2 ps SS, 108.9 ps FF (60, 40 ps)       the tree builder's last-level nets spread the
                                                                  leaves inside each group
E3 to E4               +57.8 ps SS at tile 8 in flat timing       the tile lead is set at FF on the placement
                                                                  estimate
hold buffers           11,267, 1.29 a flop (limit 1.0)            the leaf spread and the scan chains that cross
                                                                  leaves
flat setup             -59.6 ps at SS into tile 7                 the merged ``op_dy`` register set
top Liberty models     43.7 ps from the routed top at SS          ``write_timing_model`` leaves out the derate,
                       (tolerance 5 ps)                           and keeps one early arc an output
=====================  =========================================  ===================================================

The record of figures is renewed after the release commit, since the build
reads it. A leaf-level balance of the clock tree, with the scan chains
ordered by clock leaf, is the next step for the register skew, the hold
buffers and the tile leads.

Known limitations
-----------------

* A job is limited to W and W_out of at most 64 and to K_t times NQ of at
  most 8; a start beyond either is refused with ``CONFIG_ERROR``
  (specification, Job limits).
* The SRAM views are typical-only abstracts. Their power is the
  specification's 1.8 mW a macro, an estimate, and their timing is the same
  at every corner.
* The top's Liberty models leave out the 5% derate that sign-off applies, so
  they are optimistic against the routed database (integration notes, Port
  timing).
* One mutant of the top survives, an inverted clock at the
  configuration-copy gate, which no port or register can observe
  (verification, Surviving mutant of the top).
