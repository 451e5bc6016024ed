============
Verification
============

The self-checking testbench ``tb/wge_tb.sv`` checks the block against the
reference model. Four checks of the project's own cover what the sign-off
command does not measure: the operand latency at every tile, a four-state
simulation of reset, a shift simulation through every scan chain of a placed
database, and the share of SLVT cells. They run from the repository root with
the installed tools. The first two write their work under ``build/checks/``,
the other two under ``build/scan/``. Every check exits with 0 on a pass and 1
on a fail. A missing tool or file, a crash, a time-out or an output
line that the script cannot parse is a fail.

Operand latency
===============

The specification (Operand pipeline) places the line-buffer read address and
the operands at the multiplier four clock edges apart, the same for all twelve
tiles. The check measures this on a simulation of the whole ``wge_top`` that
runs real jobs.

.. code-block:: none

   scripts/check_latency.py [--rtl FOLDER] [--cases CASE ...] [--out FOLDER]

The script builds ``tests/latency/latency_tb.sv`` with the RTL and the memory
and clock-gate models in ``tb/models/`` (Verilator, ``--binary --timing
--assert``), and runs it once for each case folder under ``tests/cases/``
(``workload`` and ``padding`` unless ``--cases`` is given). The probe bench
configures every job of the case through the ring ports, streams its X and dY
beats without gaps, takes every dW beat, and reaches into the design by
hierarchical reference:

==========================  =================================================================
Point                       Signals
==========================  =================================================================
E0, ``u_addrgen``           ``tile_load``, ``tile_select``, ``tile_zero``, ``tile_first``,
                            ``tile_last``, ``xbank_enable``, ``xbank_write``,
                            ``xbank_address``, ``dybank_*``, ``stall``
bank contents               ``u_sram.mem`` of the X bank named by ``tile_select`` and of
                            both dY banks, at the E0 address
E4, ``g_tile[i].u_tile``    ``op_load``, ``operand_x``, ``operand_dy`` and ``issue_dy``,
                            ``slot_first``, ``slot_last``, ``stall_q``
==========================  =================================================================

A word belongs to tile i when ``tile_load[i]`` is high at E0, and it is the
next word that the tile's operand register takes. Its E0 edge is the rising
edge of ``clk`` at which the bank-port registers of ``u_addrgen`` take its
address, and its E4 edge the one at which ``operand_x`` takes the word (with
``op_load`` high). For each word the script checks:

* the E4 edge is exactly four edges after the E0 edge;
* ``operand_x`` holds the bank word at the E0 address, or zero for a
  zero-filled word (``tile_zero``), which reads no bank;
* the X bank of a bank read is enabled and not written at E0, and the dY banks
  are read in the same cycle;
* the dY operand (``operand_dy`` with ``issue_dy``) holds the dY word at the
  E0 address, and the first and last flags match.

Every tile must take at least one bank word, and no word may be left over or
appear without its E0 read. The stall at E4 (``stall_q``) is also compared,
in every cycle, with the address generator's stall four edges earlier, and the
probe must report that comparison for all twelve tiles. A dW beat that differs
from the model is listed as information, since the testbench owns that result.

Result
------

``scripts/check_latency.py`` passes on the current RTL. The build takes about
16 s and the two simulations about 1.3 s together. The thirteen jobs of the
two cases complete with every dW beat equal to the model's.

====  ==========  =======  ===========  =======  ============  ================
Tile  Bank words  Edges    Zero-filled  Edges    Stall cycles  Stall mismatches
====  ==========  =======  ===========  =======  ============  ================
0     1867        4        1267         4        39691         0
1     1969        4        1101         4        39691         0
2     1854        4        1216         4        39691         0
3     2021        4        1013         4        39691         0
4     1775        4        1027         4        39691         0
5     1676        4        1030         4        39691         0
6     1668        4        1108         4        39691         0
7     1695        4        1045         4        39691         0
8     1849        4        868          4        39691         0
9     1824        4        797          4        39691         0
10    1816        4        869          4        39691         0
11    1784        4        901          4        39691         0
====  ==========  =======  ===========  =======  ============  ================

The minimum and the maximum latency are equal at every tile, so each Edges
column gives both.

Failure cases
-------------

The check was run with ``--rtl`` on three broken copies of the RTL.

==================================================  ======  =================  =================
Change in the copy                                  Errors  Tiles with errors  dW beats
==================================================  ======  =================  =================
tile 11 behind one more register on all its inputs  2687    11, at 5 edges     all equal
tile 0 fed straight from the shuffle                3136    0, at 3 edges      all equal
odd tiles take the X word of the next bank          9185    1, 3, 5, 7, 9      differ in 13 jobs
==================================================  ======  =================  =================

In the first two copies the stall of the changed tile moves with its
operands, so its stall differs from the E0 stall four edges earlier in 254
cycles, and all jobs still end with every dW beat equal to the model's. The
dW comparison alone therefore does not show the extra or missing stage:

.. code-block:: none

   error: workload: tile 11 word from e0 edge 221 (zero fill): taken at edge 226, 5 edges
   LATENCY FAIL (2687 errors)

   error: workload: tile 0 word from e0 edge 215 (zero fill): taken at edge 218, 3 edges
   LATENCY FAIL (3136 errors)

In the third copy the latency stays at four and the check fails on the data
of every bank word of the odd tiles:

.. code-block:: none

   error: workload: tile 9 word from e0 edge 483 (bank 0 address 80): x 0000000000000000, expected c0b240edc0974126
   LATENCY FAIL (9185 errors)

With no ``verilator`` on the path the script reports the missing program and
every tile without a bank word, and fails with 13 errors.

Limits
------

The check runs the RTL at ``LANES`` = 4 only, and the bench assumes a 64-bit
``op_x``. It does not run on netlists. The expected word is taken from the
memory model's array at the E0 address, so the check does not show whether the
ingest wrote the right word there or whether the address follows the bank
mapping. The testbench's dW comparison covers both.

Four-state reset
================

Every flop of the block starts unknown at power-up. The check simulates the
reset in four-state logic and fails if a control output is still unknown when
the specification (Clocks and resets) requires it to be low, or if a job
cannot then be configured and started through the ring.

.. code-block:: none

   scripts/check_reset_x.py [--rtl FOLDER] [--out FOLDER]

The script compiles ``tests/reset_x/reset_x_tb.sv`` with the RTL and the
models in ``tb/models/`` (``iverilog -g2012``) and runs it with ``vvp``. Any
error or ``sorry`` message of the compiler is a fail and is printed as it
stands. The bench holds ``wge_top`` and a separate ``wge_tile``. Both resets
are low from time zero for twelve ``ring_clk`` cycles (70 ``clk`` edges) with
the clocks running, and both are then released. The bench then sends five
requests to the node through the ring input, one at a time: writes of
``FRAME``, ``KERNEL`` and ``CHANNELS`` with a valid job, a ``CONTROL`` write
of ``START``, and a read of ``STATUS``. The run goes on for eight more
``ring_clk`` cycles after the last response. All other inputs stay idle:
valid low, ready high, ``scan_en`` 0, data and scan inputs 0. The tile's
``rst_n`` follows the same pattern on ``clk``, with ``op_load``,
``op_stall`` and ``drain_pop`` low.

Each control output is sampled after every edge of its own clock, counting the
first edge after time zero as edge 1. The port flops are cleared at edge 3
after the pin falls, so an unknown or floating value after edge 2 fails, as
does an unknown value at the end of the run. Each ring request must be taken
within 40 ring cycles and answered within 40 more, with a response whose bits
are all known and equal to the expected one. ``STATUS`` must read
``c00200000001`` (``BUSY``), and exactly one job must start.

=======================  ============  ==========
Control output           Clock         Level
=======================  ============  ==========
``x_ready``              ``clk``       top
``dy_ready``             ``clk``       top
``dw_valid``             ``clk``       top
``ring_in_ready``        ``ring_clk``  top
``ring_out_valid``       ``ring_clk``  top
``drain_valid``          ``clk``       tile
=======================  ============  ==========

The unknown bits of the data outputs (``dw_data``, ``ring_out_data``,
``scan_out``, ``scan_ring_out`` and the tile's ``drain_data`` and
``scan_out``) are listed at the end of the run as information.

Result
------

``scripts/check_reset_x.py`` passes on the current RTL in about 3.4 s. Icarus
compiles every RTL file without an error or ``sorry`` message. It warns that
the assertions inside ``always_ff`` in ``wge_tile`` cannot be synthesized,
which does not affect simulation.

================  =======  ===============  ===========
Control output    Unknown  Known from edge  Final value
================  =======  ===============  ===========
x_ready           2        3                1
dy_ready          2        3                1
dw_valid          2        3                0
ring_in_ready     2        3                1
ring_out_valid    0        1                0
drain_valid       1        2                0
================  =======  ===============  ===========

==========  =====  ========  ================
Request     Taken  Answered  Response
==========  =====  ========  ================
FRAME       yes    yes       ``c00400000000``
KERNEL      yes    yes       ``c00500000000``
CHANNELS    yes    yes       ``c00600000000``
START       yes    yes       ``c00100000000``
STATUS      yes    yes       ``c00200000001``
==========  =====  ========  ================

One job starts. The final values of the control outputs are the ones that
:doc:`interface` gives while the job waits for its data: the X and dY ports
are ready and no dW beat is offered. At the end of the run
``dw_data`` (128 bits), ``ring_out_data`` (48 bits) and the tile's
``drain_data`` (64 bits) are wholly unknown, since none of them is reset and
none is valid. The scan outputs are tied low in the RTL.

Failure cases
-------------

On the RTL of release 1.4, whose start request has no reset, the
``START`` is never answered and the ring stalls behind it:

.. code-block:: none

   error: ring START request never answered
   error: ring STATUS request never taken by the node
   error: 0 job starts for one START, expected 1
   RESET_X FAIL (3 errors)

In a copy of the RTL where ``x_ready`` in ``wge_ingest`` loses its
``port_reset`` branch, ``x_ready`` stays unknown until the logic behind it
leaves reset:

.. code-block:: none

   error: x_ready unknown at clk edges 1 to 4 (4 samples), allowed up to edge 2
   RESET_X FAIL (1 errors)

In a copy where the tile's ``drain_valid`` loses its reset, it holds its
unknown value for the whole run:

.. code-block:: none

   error: tile_drain_valid unknown at clk edges 1 to 209 (209 samples), allowed up to edge 2
   error: tile_drain_valid is x at the end of the run
   RESET_X FAIL (2 errors)

Limits
------

Four-state RTL simulation is optimistic, because an ``if`` on an unknown
condition takes the ``else`` branch. This is why ``ring_out_valid`` is known
from edge 1: its reset and load conditions are unknown there, and the last
branch clears it because ``ring_out_ready`` is high. The check simulates the
RTL only, not the synthesized netlist, so a pass does not prove the netlist
free of unknowns after reset. It covers power-up from unknown state with
both resets overlapping, followed by one job's requests on the ring. A reset
of one domain in mid-traffic, and an access in the first cycle after it, are
runs of the testbench.

Scan shift
==========

Every flop of both levels is an ``SDFH`` scan flop, which has a QN output
only. The stitch joins each flop's QN straight to the next flop's SI, so a
chain inverts once for every flop it holds. The check shifts patterns through
every chain of a placed database in a gate-level simulation and compares what
comes out with the chain that the database holds.

.. code-block:: none

   scripts/check_scan.py LEVEL [--odb FILE] [--variant NAME] [--tile-odb FILE]
                         [--tile-variant NAME] [--flat] [--out FOLDER]

``LEVEL`` is ``wge_tile`` or ``wge_top``. Without ``--odb`` the check takes
the latest stage of the level's flow variant (``base`` unless ``--variant``
is given), from ``6_final.odb`` down to ``3_place.odb``. The chain lengths
are compared with that variant's stitch report (``scan_chains.rpt``).
OpenROAD reads the database and writes its netlist and a listing of its
instances, pins and nets (``scripts/scan_netlist.tcl``). The chains, with
their clock and their scan input and output ports, are those of
``SCAN_CHAINS`` in the level's ``config.mk``.

The script first traces every chain in the listing. From the scan input port
it follows the net through buffers and inverters to the one SI pin that it
reaches, counts that flop and goes on from its QN, until it reaches a scan
output port. The clock of each flop is traced back through clock buffers and
clock gates to a port. The trace gives each chain's length in flops and its
polarity, which is one inversion for each flop and for each inverter on the
way.

The simulation runs on the netlist in Icarus Verilog (``-g2012``), in four
states. The cell models are the functional ones that Yosys builds from the
kit's TT Liberty files (``read_liberty`` without ``-lib``), for every
threshold flavour that the netlist uses, and are written once to
``build/scan/models/``. Yosys leaves out ``ICGx1_ASAP7_75t_L``, whose
function is a state table, so the bench model in ``tb/models/`` is used, and
the tap cells get empty modules. The bench holds ``scan_en`` at 1, runs
``clk`` and ``ring_clk`` at 10 ns in phase, holds the resets inactive and
every other input at 0. Each scan input gets a walking one (a 1 and 31 zeros)
followed by a random sequence seeded with the chain's index, so no two chains
carry the same bits. The run lasts as many cycles as the longest chain plus
351. Every scan output is sampled just before each rising edge. The measured
length is the number of edges after which the first 287 bits of the chain's
own sequence appear at its scan output, true or inverted, exactly once. From
there on every bit must be known and equal to the sequence.

At the top every tile chain is a segment of a top chain. The script traces
the chains of the tile's database first (``--tile-odb``, by default the
latest stage of ``--tile-variant``), and their lengths must equal the tile's
stitch report, because the top's stitch took the segment lengths from it.
In the simulation each tile is then a model with the tile's ports, in which
every chain is a shift register of its length that inverts at each stage,
shifts on ``clk`` while ``scan_en`` is 1 and goes unknown otherwise. With
``--flat`` the tiles' netlist is simulated instead.

The check fails on any of the following:

==========  ==============================================================
Seen by     Condition
==========  ==============================================================
trace       a chain stops at a net that reaches no SI or scan output, or
            forks into two
trace       a chain ends at another chain's scan output
trace       a flop on two chains, a scan flop on none, or a sequential
            cell that is not a scan flop
trace       a flop or tile clocked from another port than its chain
trace       a chain whose last flop is a synchronizer's first stage
            (``first_stage`` of a ``wge_sync`` instance)
trace       a chain length that differs from the flow's stitch report
simulation  a measured length or polarity that differs from the trace
simulation  an unknown or wrong bit at a scan output after the chain has
            filled
==========  ==============================================================

Both clocks run in phase, so a chain that crosses from ``clk`` to
``ring_clk`` flops still shifts correctly in the simulation, and only the
trace finds it. Every synchronizer first stage is listed with its chain, its
position and the flop that follows it. The wire column is the sum of the
Manhattan distances between the origins of consecutive flops, and is given as
information. At the top it leaves out the wire inside the tiles.

Result
------

The tile passes on its routed ``6_final.odb`` in the run of record
``release_1_1`` (the base layout of record ``tile_rebuild``), in 43 s for
1,214 shift cycles.

.. code-block:: none

   scripts/check_scan.py wge_tile \
       --odb build/flow/results/asap7/wge_tile/base/6_final.odb

==========  ===========  =====  ========  ========  ===========
Scan input  Scan output  Flops  Measured  Polarity  Wire (um)
==========  ===========  =====  ========  ========  ===========
0           0            863    863       inverted  1,464
1           1            863    863       inverted  1,635
2           2            863    863       inverted  1,457
3           3            863    863       inverted  1,480
==========  ===========  =====  ========  ========  ===========

The tile has no synchronizer. The chains follow the order by band of rows
and then by x (record ``tile_scan_order``) and hold 6.0 mm of flop-to-flop
wire, with hops of at most 15.6 um.

The top passes on the routed ``6_final.odb`` of the release run of
``6100a76`` (record ``release_6100a76``), as on record ``top_eco_rerun``,
with the tile's ``6_final.odb``, in 86 s for 3,515 shift cycles. Every chain
comes out after exactly the length that the database holds, with no unknown
bit. On the first stitched placement of the top, a run with ``--flat`` took
24 minutes and agreed with the run on tile models.

.. code-block:: none

   scripts/check_scan.py wge_top --odb build/flow/results/asap7/wge_top/base/6_final.odb \
       --tile-odb build/flow/results/asap7/wge_tile/base/6_final.odb

===========  ========  ===================  =====  ========  ========
Chains       Clock     Content              Flops  Measured  Polarity
===========  ========  ===================  =====  ========  ========
0 to 14      clk       three tile chains    3,164  3,164     true
                       and top flops
15           clk       three tile chains    3,160  3,160     true
                       and top flops
ring         ring_clk  top flops            217    217       inverted
===========  ========  ===================  =====  ========  ========

The flop-to-flop wire of the top's own flops is 1.0 mm to 3.5 mm a ``clk``
chain and 0.4 mm on the ring chain, with hops of up to 213 um. Each of the
eight synchronizer first stages is followed on its chain by its own second
stage:

=======================================  ===========  ====
First stage                              Chain        Flop
=======================================  ===========  ====
``u_rst_sync``                           5            2744
``u_ring.u_start_sync``                  6            3088
``u_ring.u_stall_sync``                  6            3097
``u_ring.u_ring_rst_sync``               ring         98
``u_ring.u_start_ack_sync``              ring         115
``u_ring.u_stall_ack_sync``              ring         103
``u_ring.u_busy_sync``                   ring         113
``u_ring.u_done_sync``                   ring         111
=======================================  ===========  ====

Failure cases
-------------

Four broken copies of the placed databases of that time (tile chains of 693
and 694 flops) were made with OpenROAD under ``build/scan/`` and checked
with ``--odb``.

In a copy of the tile's ``3_place.odb`` the SI pins of flop 100 of chain 0
(``lane[0].datapath.adder.norm_zero``) and flop 300 of chain 1
(``entry[24].value[9]``) are swapped. The trace and the simulation agree on
chains of 494 and 893 flops that end at each other's scan output:

.. code-block:: none

   error: scan_in[0]: chain ends at scan_out[1], not at scan_out[0]
   error: scan_in[0]: pattern not seen at scan_out[0] within 1244 cycles (893 unknown samples)
   error: scan_in[0]: stitch report gives 693 flops, the database chain has 494
   SCAN FAIL (6 errors)

In a second copy the SE pin of the clock gate ``entry[10].gate.gate`` is
moved from ``scan_en`` to ``op_load``. The trace is complete, but the 32 flops
behind that gate take no clock in the simulation, and chains 0 and 3, which
hold them, never deliver their pattern:

.. code-block:: none

   error: scan_in[0]: pattern not seen at scan_out[0] within 1045 cycles (695 unknown samples)
   error: scan_in[3]: pattern not seen at scan_out[3] within 1045 cycles (694 unknown samples)
   SCAN FAIL (2 errors)

In a copy of the top's database the ring chain's output buffer is moved to the
QN of ``u_ring.u_busy_sync.first_stage`` and its second stage is taken off the
chain:

.. code-block:: none

   error: 29 scan flops are on no chain, first u_ring.channels_nq\[0\]$_SDFF_PP0_
   error: scan_ring_in: chain ends on the synchronizer first stage u_ring.u_busy_sync.first_stage$_DFF_P_
   error: scan_ring_in: stitch report gives 217 flops, the database chain has 188
   SCAN FAIL (3 errors)

In a second copy the SI pins of the ring flop ``u_ring.held_packet[2]`` and
the ``clk`` flop ``u_ring.cfg_kt[1]`` on chain 8 are swapped, so the two
chains cross domains:

.. code-block:: none

   error: scan_in[8]: u_ring.held_packet\[2\]$_DFF_P_ is clocked from ring_clk, the chain's clock is clk
   error: scan_ring_in: u_ring.cfg_kt\[1\]$_SDFF_PP0_ is clocked from clk, the chain's clock is ring_clk
   SCAN FAIL (8 errors)

Limits
------

The simulation has no delays, so it shows the order and polarity of the
chains, not their timing. Shift timing at 10 ns is a sign-off check of the
``shift`` mode. Capture with ``scan_en`` at 0 is not simulated. A
synchronizer is found by its instance name only. With the tiles as segments,
the top's run relies on the tile's own run for the inside of the tiles.

Threshold voltage share
=======================

SLVT cells may be at most 35% of the cells of each level, and flops and clock
buffers are planned as LVT. The check counts the cells of one level by
threshold flavour.

.. code-block:: none

   scripts/check_vt_share.py DESIGN [--limit PCT] [--out FOLDER]

``DESIGN`` is a database (``.odb``), whose netlist OpenROAD writes to
``build/scan/vt/`` with ``scripts/scan_netlist.tcl``, or a flat Verilog
netlist of one module. The flavour is read from the suffix of the cell name:
``_L`` LVT, ``_R`` RVT, ``_SL`` SLVT and ``_SRAM`` SRAM. Instances of
anything other than an ASAP7 standard cell are macros (the memories, and the
tiles at the top) and are not counted. Tap, filler and decap cells are not
counted either, because they have no function and would lower the share. The
check fails when SLVT is more than 35% of the counted cells. ``--limit`` can
lower that figure and never raise it.

The flops (``SDF*`` and ``DFF*``) and the clock network that are not LVT are
reported as information. The clock network is every buffer, inverter and
clock gate found by tracing back from the clock pins of the flops and macros.

Result
------

The check passes on the routed databases of both levels, the tile of record
``release_1_1`` and the top of record ``top_eco_rerun``, and again in the
release run of ``6100a76`` (record ``release_6100a76``), whose figures are
given below.

.. code-block:: none

   scripts/check_vt_share.py build/flow/results/asap7/wge_top/base/6_final.odb

====================  ======  =====  ==========  =============  ===================
Database              Cells   SLVT   SLVT share  Flops not LVT  Clock cells not LVT
====================  ======  =====  ==========  =============  ===================
tile ``6_final.odb``  20,602  626    3.0%        0 of 3,452     0 of 556
top ``6_final.odb``   52,734  1,669  3.2%        0 of 9,413     3 of 4,205
====================  ======  =====  ==========  =============  ===================

The other cells are LVT, and no RVT or SRAM cell is used. The tile has 722
tap cells and the top 12,045, which are not counted. The top's figures count
the top's own cells only. The three clock cells of the top that are not LVT
are SLVT buffers (``max_length12207``, ``max_length12209`` and
``wire12208``).

Failure cases
-------------

The failure cases were run on the tile's first placed database
(``3_place.odb`` of that time, 19,177 cells, 11.1% SLVT). In a copy of its
netlist every LVT cell of the AO, OA, NAND and NOR families was renamed to its
SLVT twin:

.. code-block:: none

   error: SLVT is 59.1% of 19177 cells, over the limit of 35%
   VT FAIL

The unchanged database fails with ``--limit 10``:

.. code-block:: none

   error: SLVT is 11.1% of 19177 cells, over the limit of 10%
   VT FAIL

Limits
------

The share is a count of cells, not of area or leakage. Each level is counted
alone, so the tiles' cells count in the tile's run only.

Testbench, coverage and mutants
===============================

The testbench and its nine runs are described in ``tb/README.rst``. Every
run passes on the RTL under ``signoff run signoff/wge_top.toml --only
lock,design,bench,mutants``, in about 30 s for the nine runs together. The
same bench tests the tile where it stands (``signoff/wge_tile.toml``, all
twelve copies).

==========================  ============  =================================
Figure                      Limit         Measured
==========================  ============  =================================
``mac_utilization_pct``     at least 90   92.2 (run ``workload``)
Lines covered               at least 90%  99.8%
Branches covered            at least 90%  99.5%
Mutants caught, all         26 of 30      29 of 30
Mutants caught, control     14 of 20      20 of 20
==========================  ============  =================================

The figures are those of the top's sign-off in record ``top_eco_rerun``
(993 of 995 lines and 373 of 375 branches), and coverage joins CI at RTL
freeze. The tile's own sign-off in record ``release_1_1`` catches all 30
mutants of its draw over all modules and 19 of its 20 control mutants (95%).
The survivor, control mutant 109, holds
``lane[0].datapath.adder.reset`` at 0 in the term ``write | reset`` of the
enable of ``lane[3].datapath.entry[2].gate``. The mutant changes only what
that entry loads during reset, and reset loads the adder's unreset result,
not a defined value. Every unit's first slot adds to negative zero instead
of the entry (``op_first``), and after a compute reset the hub loads no tile
before a new job starts, so no port of the top can show the entry's value.
Only a slot loaded without ``op_first`` right after reset, which the hub never
sends, would make the mutant visible at the tile's drain, and the
specification gives no expected value for it. The survivor stays listed as
a weakness that no test from the specification can catch.

Ring node crossings
-------------------

The top-level testbench starts no job during a reset, so the crossings of
the ring node under resets are tested by the ring unit bench
(``tests/ring/run.sh``, in CI). It chains three nodes with a stand-in for the
compute side and runs four times, in about 19 s with the Verilator build.
``job_done`` reaches each node 0.8 ns after ``job_busy`` in every run.

====================  =======  ==========================================================
Run                   ``clk``  Start of ``ring_clk``
====================  =======  ==========================================================
(default)             889 ps   at time zero
``+clk_half=3.7``     7.4 ns   at time zero
``+late_ring``        889 ps   after the compute domain has left reset, with a start
                               request high in the node's power-up state
``+late_open``        889 ps   3.5 us after ``rst_n`` rises (200 ``clk`` cycles after
                               time zero), with an accepted ``START`` open and its
                               request low in the node's power-up state. ``ring_rst_n``
                               rises eight ring cycles after ``ring_clk`` starts.
====================  =======  ==========================================================

=========================================================  ==========================================
Case                                                       Expected
=========================================================  ==========================================
``START`` taken 2 to 23 ``clk`` cycles into a 200-cycle     no response until the tiles are released,
compute reset (W 8, H 2, T 1, 1x1x1 kernel, ``NQ`` 1)      then one job, the whole configuration
                                                           copied, response after ``job_start``,
                                                           ``STATUS`` ``BUSY``
``START`` held while the tiles are not released, then a    held through the reset, one job after it
compute reset
``STATUS`` read every second ring cycle across 100 job     only ``BUSY``, then only ``DONE``
ends, the end swept over the ring period
``STALLS`` read acknowledged while its response waits,     the snapshot, between the counts at the
then a compute reset of 4 to 13 ``clk`` cycles             read and at the reset, never 0
ring reset one to four ring cycles after a ``START``       a job that starts has the whole
                                                           configuration
ring reset of one or two ring edges, zero to two ring      ``BUSY`` in both reads, exactly one job,
cycles after a ``START`` to node 0, with ``STATUS`` read   no response left over
as the first packet after the reset and again 20 ring
cycles later (six cases in every run)
start request high while ``ring_clk`` stands               no job, before or after the ring reset
(``+late_ring``)
``START`` open with its request low while ``ring_clk``     no job, ``STATUS`` 0
stands (``+late_open``)
=========================================================  ==========================================

All four runs pass. On the RTL of release 1.4 the ``+late_open`` run fails
18 checks, the first three because a job starts with no ``START`` and
``STATUS`` reads ``BUSY``. The ``+clk_half=3.7`` run fails all six cases of
the short ring reset there, since the first ``STATUS`` reads ``BUSY`` 0, and
the three runs at 889 ps pass those cases on that RTL. The RTL of release
1.3 has no ``start_open``, so the bench compiles against it only without its
``+late_open`` branch. Its first run then fails 41 checks: every ``START``
during a compute reset is answered without a job, 7 of the 100 job ends read
``BUSY`` 0 and ``DONE`` 0, and all four ``STALLS`` reads return 0. A compute
side that never acknowledges during a reset passes the first case but fails
the ``+late_ring`` run, which then starts a job from the power-up request.

An idle node takes a packet at the third ring edge after ``ring_rst_n``
falls and loses it in the reset, as the interface allows. When node 0 has
already answered the ``START``, the short ring reset therefore offers its
``STATUS`` read only once that edge has passed. A power-up state in which
the held packet register holds a valid ``START`` to the node still starts a
job before the ring reset takes hold (design review, row N6), and no run
covers it. The bench does not model metastability, and the bound on the
crossing paths is shown by sign-off's maximum delays, not by the bench.

Surviving mutant of the top
---------------------------

The top's one survivor, mutant 9 of the draw over all modules, inverts
``clk`` at the CLK pin of ``u_ring.u_copy_gate``, the clock gate of the
compute side's copy of the job registers (``cfg_*``). The gate's latch is then
open while ``clk`` is high, and its output pulses while ``clk`` is low. The
copy therefore loads at the falling edge in the middle of each cycle in which
its enable (``start_take | core_reset``) is high, half a cycle before the
rising edge at which the design loads it. No port and no register that is
read can see the difference, for the following reasons.

The copy takes the same values at both times. Its data are zero while
``core_reset`` is high, and ``core_reset`` changes only at rising edges.
Otherwise the data are the ring-domain job registers, which the specification
(Crossings) holds while the start request is waiting to be taken. A write
cannot reach them while the node holds the ``START`` packet. A ring reset
keeps a request that the compute side may still take, and clears the
registers only once no request is up and no acknowledge is seen on the ring
side, so they stand until the copy has been taken.

Every other storage element of the ``clk`` domain takes its value at a rising
edge, so it sees the early copy only at the one rising edge between the two
load times. That edge is either the one at which ``job_start`` rises or the
first edge of a compute reset.

* At the ``job_start`` edge the hub is idle: ``job_busy`` is low, no beat is
  stored, and nothing is dealt or issued. Only ``kernel_extent_h``, which the
  address generator loads in every cycle, takes the new job's value one cycle
  early. Dealing begins at the next edge, when both timings agree.
* At the first edge of a compute reset the hub still runs for one cycle, with
  the copy already zero in the mutant. The registers that then take other
  values are listed below. Each is written again before anything reads it,
  and none of them enables a bank write, a tile load or a port.

=====================================  ===============================================
Registers                              Written again
=====================================  ===============================================
``x_kt``, ``x_kt_first`` (ingest),     at the next reset edge, or at the next
``x_row_limit``                        ``job_start`` after a one-cycle reset
``g_next[*]`` descriptors,             by the dealer of the next job, before its first
``next_row_limit``                     ``round_start``
``current_*`` descriptors and limits   at the next job's first ``round_start``, before
                                       the round issues
``next_rows_needed``, ``partner_key``  by the next job's first deal, before
                                       ``next_ready`` or an odd tile reads them
address and bank-port stage,           at the next edge, while the reset clears their
``tile_select``, ``x_write_*``         loads and enables
=====================================  ===============================================

Exploratory simulations that ran the mutant beside the RTL, over seven of the
nine runs and over pulses of ``rst_n`` around a ``START``, saw no port differ.
They were made in scratch copies of the RTL and the testbench that are not
kept in the repository, so they cannot be repeated from it.

The mutant is a change of timing only. On silicon it would turn every path
from the copy into the hub into a half-cycle path, which static timing sees
and a functional test cannot. The command's own proof of this mutant found
the network without latches and ended ``SATISFIABLE``, so the mutant stays a
survivor and is listed here.

IR drop over both levels
========================

``scripts/check_ir_sum.py`` adds the static drop of each rail in the tile's
and the top's sign-off reports and fails above 3% on either rail, on a
missing report or rail, and on an item it cannot read. On the tile of record
``release_1_1`` and the top of the release run of ``6100a76`` (record
``release_6100a76``) it passes with VDD at
2.01% (tile 0.12%, top 1.88%) and VSS at 1.58% (tile 0.15%, top 1.43%). With
the top's first grid (records ``tile_rebuild`` and ``top_grid``) it had failed
on VDD at 3.19%, of which 3.06% at the top. Failure case: a copy of the
tile's report with its drops edited to 2.9%, given as the top's, failed on
both rails.

Flat timing
===========

``scripts/check_flat_timing.py`` times the top flat, with every tile's
routed netlist and parasitics, in one OpenSTA session a corner
(``scripts/flat_timing.tcl``): setup at SS, hold at FF, and for every tile
the clock arrival at its pair's feed register (E3) and at its own operand
register (E4), read from the clock-expanded hold path through the tile's
``op_load`` pin, once as timed (with the SDC's derates) for the hold slack
and once without derates for the skew. It fails on negative slack, on an E3
to E4 skew of more than 30 ps at either corner, on a tile count other than
twelve, and on any path it cannot read. It reads the netlists and parasitics
that the sign-off runs of both levels leave under ``build/signoff``.

Run on both levels of the release run of ``87e3a04`` (record
``release_87e3a04``), it passes. Setup reads +4.7 ps at SS and hold
+2.5 ps at FF. E3 to E4 lies within -6.7 to +7.3 ps at SS and within +1.1
to +28.6 ps at FF, the largest at tile 2, and hold into every tile is at
least +11.8 ps at FF. The ECO of that run set each tile's lead again on the
routed parasitics and took the whole lead chain of tiles 2 and 3 out (record
``top_eco_late_edge``). In the release run of ``3e33c2c`` (record
``release_3e33c2c``), whose ECO kept the first pad of every chain, the check
failed on tile 2 at FF with 39.2 ps; in that of ``6abb23e`` (record
``release_6abb23e``), whose ECO did not set the leads again, it failed with
+46.1 ps at SS and +30.2 ps at FF at tile 8. The project rows left in
``signoff/pending`` are ``check_clock_tree`` and ``scan_en_ring``.

Failure case: ``tests/flat_probe/slow_tile_clock.py`` copies the tile's
sign-off netlist and parasitics with eight times the capacitance on every
clock net. On that input the E4 arrivals rise by about 160 ps at SS, the
skew reaches 231.2 ps (tile 6) and hold at E4 goes to -110.2 ps (tile 4), and the
script fails on every tile.