===================
Aeolian-WGE 1.0
===================

Release 1.0 delivers ``wge_top``, the 3D convolution weight-gradient engine,
as one hard block for the compute cluster: twelve hardened ``wge_tile``
instances, ten line and dY buffers and four accumulator banks under an
L-shaped top level, on ASAP7 at 1.125 GHz (889 ps). The tile is signed off.
The top is routed to GDS with its one ECO stage and is not signed off. Its
open items are listed below with their figures and causes.

Run of record
=============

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
========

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
=======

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
==========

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
=================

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
