=====
Power
=====

Power is computed for both levels from their routed databases, at SS
(0.63 V, 100 C) and TT (0.7 V, 25 C), with the switching activity of the
testbench's sustained workload run (``workload``), and is split into the
classes below. The tile is analysed with its own netlist and parasitics. In
the top the twelve tiles are hard macros whose Liberty views carry no power,
so the tiles' share of the top is the sum of twelve tile analyses, one for
each instance with that instance's own activity. The memories enter as the
specification's estimate of 1.8 mW per macro.

Activity
========

The activity comes from a zero-delay simulation of the routed netlists
(gate level, not RTL). The top netlist and the tile netlist, the latter for
all twelve instances, run under ``tb/wge_tb.sv`` with ``+test=workload
+seed=1 +period_ns=0.889`` in Verilator 5. The standard cells are modelled
from the functions in the kit's TT Liberty files, and the memories and the
clock gate from ``tb/models/``. The run must end with ``BENCH PASS``, and on
these netlists it gives the same 92.2% MAC utilization as the RTL.

The SAIF file covers the whole run, 0 to 18,603.9 ns, because Verilator's
SAIF writer ignores ``$dumpoff``. The workload itself spans 155.1 ns (first X
beat) to 18,537.0 ns (last dW beat), which is 98.8% of the run. The rest is
the configuration before the first beat and the 67 ns after the last, so the
average activity is slightly below that of the workload alone. ``clk`` runs at 889 ps and ``ring_clk`` at
5 ns, as in the functional constraints.

Annotation
==========

OpenSTA (``read_saif``) takes each cell pin's toggle count and high time from
the cell's own scope in the SAIF file, so every pin, flop outputs included,
matches by name. The scope is ``power_bench/bench/dut`` for the top and
``power_bench/bench/dut/g_tile[i].u_tile`` for tile i.

========  =======  =========  =====================  ===============
Level     Pins     From SAIF  Clock pins, see below  Not annotated
========  =======  =========  =====================  ===============
wge_tile  69,692   67,766     1,926                  0
wge_top   162,021  153,257    8,764                  0
========  =======  =========  =====================  ===============

OpenSTA gives a clock pin that its activity propagation never reaches the
rate of its clock instead of the annotated value. This happens on the ungated
part of each tree. The script compares every such pin with its own count in
the SAIF file and counts it as annotated only where the two agree within 1%,
which all of them do.

OpenSTA also never propagates activity across a clock-to-output arc of a
macro, so the outputs of the memories and the tiles, and everything that
they alone drive, would read zero activity (6,026 pins on an earlier top). The top
session therefore reads generated copies of the memory and tile views in
which those arcs start from a data input (``ce_in``, ``ren_in``,
``op_load``). Their output slew tables depend on the load alone, so the slews
at the loads are unchanged. The copies serve power only. On an earlier top, the
first on which they were used, the top's own cells read 0.05 mW more at TT
with them (19.15 instead of 19.10 mW).

Classes
=======

======================  ================================================================
Class                   Contents
======================  ================================================================
tiles                   sum of the twelve tile analyses (top only)
logic                   combinational cells outside the classes below, with the
                        placement and repair buffers
flops, data and output  the flops' internal power less that of their clock pins, the
                        switching power of their outputs and their leakage
flops, clock pins       internal power of the flops' clock pins
clock tree              clock buffers and inverters, clock gates, the tree's dummy
                        loads, and the switching power of every clock net
hold buffers            buffers named ``hold<n>``, which ``repair_timing`` inserts
                        for hold in the flow and in the ECO rounds
memories                1.8 mW for each of the 14 macros (estimate)
======================  ================================================================

A cell belongs to the clock tree when all of its connected outputs are clock
pins, or when it has no connected output and only clock inputs. OpenSTA
charges the switching power of a net to its driver, so the clock nets fall to
the tree. The clock-pin power of the flops is measured by setting the
activity of every other flop pin to zero, with its duty kept, and computing
the flops again. The result is their internal power with data and outputs
held still.

Running
=======

.. code-block:: none

   scripts/power_report.py --top-odb build/flow/results/asap7/wge_top/<variant>/6_final.odb \
       --top-spef 'FOLDER/{corner}.spef' [--tile-odb ODB] [--tile-spef PATTERN] \
       [--saif FILE] [--corners SS TT] [--out build/power] [--threads 2]

``{corner}`` in a SPEF pattern stands for ``SS`` or ``TT``. The tile defaults
to ``build/flow/results/asap7/wge_tile/base/6_final.odb`` with
``build/signoff/wge_tile/parasitics/{corner}.spef``, and its Liberty views are
taken from the folder of its database. Each database must have its netlist
(``6_final.v``) beside it. ``--saif`` reuses the activity of an earlier run
instead of simulating again, and needs that run's ``run.log`` beside it.

The script runs ``scripts/power_report.tcl`` in one OpenROAD session for each
level and corner. A tile session reads the SAIF file once for each of the
twelve scopes. ``--threads`` (2 by default) sets how many sessions run at
once and the simulation's build jobs. The simulation takes 20 to
30 minutes, mostly to compile, and the four sessions 5 to 7 minutes.

====================  ===============================================================
Output                Contents
====================  ===============================================================
``power.txt``         the tables, with the databases and SPEF files they came from
``power.json``        the same figures
``unannotated.txt``   every pin left without annotation (empty on a complete run)
``activity/``         generated cell models and bench top, the build and run logs,
                      ``workload.saif``
``views/``            the generated macro views of the top session
``sessions/``         each session's log and raw result
====================  ===============================================================

The script exits with 1 and a line that begins ``POWER FAIL`` on a missing
database, netlist, SPEF or Liberty file, a netlist cell without a Liberty
function, a run that does not end with ``BENCH PASS``, a SAIF file without a
duration, a session that stops, times out or leaves no ``power finished``
line, a result line that does not parse, a missing class, or a scope in which
no pin took its activity from the SAIF file. It falls back to no default
activity.

Results
=======

The figures come from ``python3 scripts/power_report.py --top-odb
build/flow/results/asap7/wge_top/base/6_final.odb --top-spef
'build/signoff/wge_top/parasitics/{corner}.spef' --out build/power
--threads 4``, run on 2026-12-27 on the release top of the build of
``87e3a04`` (record ``release_87e3a04``, release 1.6), with the SPEF files
that its sign-off extracted. The workload simulation ran on the routed
netlists of that build. The tile was laid out in the same build
(``build/flow/results/asap7/wge_tile/base/6_final.odb``), with the same
netlist and extraction as in releases 1.4 and 1.5, and the SPEF files of its
sign-off. The extraction gives one
set of parasitics for every corner, so SS and TT differ in their cells only.

The tile, as the mean of its twelve instances:

======================  =======  =======  =========
Class                   SS, mW   TT, mW   Instances
======================  =======  =======  =========
logic                   2.83     3.32     14,334
flops, data and output  1.04     1.19     3,452
flops, clock pins       1.71     2.09     3,452
clock tree              2.02     2.45     848
hold buffers            0.09     0.09     1,968
total                   7.68     9.14     20,602
======================  =======  =======  =========

The instances range from 7.53 to 7.78 mW at SS and from 8.95 to 9.26 mW at
TT. Every figure of the tile is the same as in release 1.3.

The top:

======================  =======  =======  =========
Class                   SS, mW   TT, mW   Instances
======================  =======  =======  =========
tiles                   92.20    109.67   12
logic                   4.31     4.93     28,059
flops, data and output  1.26     1.28     9,422
flops, clock pins       4.41     5.40     9,422
clock tree              8.78     10.71    4,571
hold buffers            0.28     0.26     9,615
memories (estimate)     25.20    25.20    14
total                   136.45   157.45
======================  =======  =======  =========

Outside the tiles the top draws 44.24 mW at SS and 47.78 mW at TT, and its
own cells 19.04 and 22.58 mW. Clock power (tree and flop clock pins) is 71%
of the top's own cells at TT. The tree has 4,571 cells, with the leaf pads
and the far registers' own leaves, against 2,203 in the earlier top of
record ``top_rebuild`` (7.90 mW of tree at TT). The top has 9,615 hold
buffers (1.02 a flop), against 9,605 in release 1.5, 11,065 in release 1.3
and 12,169 in release 1.4. Its clock stage put 8,008 (9,102 in release 1.4).
Its ECO, which also moves whole clock-gate groups toward the median of all
leaves and trims the late leaves, as described in the implementation (ECO),
brought the register spread to 62.3 ps at SS and 44.0 ps at FF before the
repair (74.0 and 57.2 ps in release 1.5), and the repair then found 1,502
hold endpoints (1,509 in release 1.5). The hold
buffers are 19% of the top's cells but draw 0.26 mW, since their outputs
change on few cycles.
The release 1.3 top (record ``release_6100a76``, 4,989 tree cells and
11,065 hold buffers) read 158.32 mW at TT in the same split, and the closure
rebuild's top (record ``top_closure``, 4,466 tree cells and 10,863 hold
buffers) 157.33 mW.

The top's figure at sign-off
============================

The sign-off power check reports 214.2 mW for the top at TT, more than the
twelve tiles together (109.6 mW at its 9.129 mW per tile). The difference is
the memories. Their Liberty views are not empty. Every clock pin carries an
internal energy of 1.345 pJ a transition, and every macro 128.9 uW of
leakage. The memory clocks come from the ungated part of the tree, so that
energy is charged on every ``clk`` edge, whether or not a bank is enabled.
It gives 3.03 mW of internal power for each ``fakeram_256x64`` and 6.05 mW
for each ``fakeregfile_128x64``, which has a read and a write clock. With the
leakage and the switching of the read data that is 56.6 mW in all. Sign-off
adds the 1.8 mW estimate to it, as the specification (Implementation
targets) places the estimate beyond the views' clock-pin energy.

==============================================  ==============
Part of the top at TT                           This script mW
==============================================  ==============
twelve tiles                                    109.67
memory views, clock-pin energy and leakage      56.56
memory estimate, 1.8 mW per macro               25.20
the top's own cells                             22.58
total                                           214.02
==============================================  ==============

Sign-off's total for the same database is 214.24 mW. So 81.8 mW of the
104.3 mW outside the tiles are the 14 memories, counted once from the
views' fixed energy at the full clock rate and once more as the estimate.
The top's own cells draw 20.6% of what the tiles draw, and neither the clock
tree (10.7 mW) nor the hold buffers (0.3 mW) explains the figure. With the
estimate alone, as in the tables above, the top is 157.5 mW at TT. The
memory figure thus rests on an assumption rather than on the layout, and for
the same run it lies between 25.2 and 81.8 mW. In this run ``ce_in`` of the
line and dY banks is high for 27.9% of the time, and ``ren_in`` and
``wen_in`` of the accumulator banks for 15.2%, while the views charge their
clock-pin energy on every cycle.

Not covered
===========

Glitch power is left out, because the simulation has no cell delays. The
memory views are typical only, so the memory figures are the same at both
corners, and they are estimates. The activity before the first and after the
last beat is averaged in, as said above. The FF corner and the shift mode are
not analysed.
