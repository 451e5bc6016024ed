=====================================
Aeolian-WGE specification
=====================================

Aeolian-WGE computes the weight gradient dW of a grouped, dilated 3D
convolution with causal temporal padding, from activations X and output
gradients dY that arrive as BF16 streams. It is built from twelve copies of
one hardened MAC tile (``wge_tile``) under a top level (``wge_top``) and runs
on one compute clock ``clk`` of 889 ps (1.125 GHz). A register ring on its own
clock ``ring_clk`` configures it. The ports and registers are specified in
:doc:`interface`; this document fixes the computation, the dataflow, the
numerics and the timing structure that the RTL, the reference model and the
testbench share.

Convolution
===========

A job computes the gradient of one block of eight output channels (co) of one
group against a set of input channels of the same group. The router sends only
the job's channels, so the engine sees a job as a plain convolution and the
group is chosen by which channels are sent. The job's input channels are
counted in quads of four (``NQ`` quads, ``4*NQ`` channels).

The forward convolution that the job differentiates is, for stride one,

.. math::

   Y[co][t][h][w] = \sum_{ci,kt,kh,kw} W[co][ci][kt][kh][kw]\,
      X[ci][t + kt D_t - P_t][h + kh D_h - P_h][w + kw D_w - P_w]

with ``P_t = (K_t - 1) D_t`` (causal: frames before the first read as zero)
and zero spatial padding ``P_h``, ``P_w`` on both sides. The job produces

.. math::

   dW[co][ci][kt][kh][kw] = \sum_{t,h,w} dY[co][t][h][w]\,
      X[ci][t + kt D_t - P_t][h + kh D_h - P_h][w + kw D_w - P_w]

where X outside ``0 <= frame < T``, ``0 <= row < H``, ``0 <= column < W`` is
zero. The output sizes are

* ``T_out = T``
* ``H_out = H + 2 P_h - (K_h - 1) D_h``
* ``W_out = W + 2 P_w - (K_w - 1) D_w``

Job limits
----------

A start is refused, with the status bit ``CONFIG_ERROR``, unless every limit
below holds. The limits follow from the buffer sizes, which are derived in
`Memories`_.

=========================  =====================================================
Quantity                   Limit
=========================  =====================================================
``W``                      4 to 64, a multiple of 4
``H``, ``T``               1 to 255
``K_t``, ``K_h``, ``K_w``  1 to 7
``D_t``, ``D_h``, ``D_w``  1 to 7
``P_h``, ``P_w``           0 to 7
``NQ``                     1 to 32
``W_out``                  1 to 64
``H_out``                  at least 1
chunks ``T H_out``         at most 65,535
items ``K_t K_h K_w NQ``   at most 32
row ring ``R``             at least ``E_h + 3 + max(0, E_h - 2 P_h)``
=========================  =====================================================

Here ``E_h = (K_h - 1) D_h`` and ``R`` is the row ring depth: the largest
power of two, at most 32, for which ``K_t * R * NQ <= 32``.
Because ``R`` is at least 4 for any kernel, the row ring limit allows
``K_t NQ`` of at most 8: a job with more input channels is split by input
channel over several jobs, whose weights are disjoint.

Work decomposition
==================

Items and chunks
----------------

A work item is one tap (kt, kh, kw) and one quad q. Items are numbered with the
quad fastest:

.. math::

   i = ((kt\,K_h + kh)\,K_w + kw)\,NQ + q

A chunk is one output row: chunk ``c = t H_out + h`` covers the ``W_out``
positions ``w = 0 .. W_out-1`` of row h of output frame t. A work unit is one
item over one chunk, and the job's units are taken in the order
``u = c * n_items + i`` (chunk by chunk, item by item within a chunk).

Rounds and dealing
------------------

Units are dealt to the twelve tiles in rounds. A round lasts ``W_out`` slots of
eight cycles, and in slot ``s`` every tile of the round works on position
``w = s`` of its unit's chunk. A round holds the next units of the sequence,
at most twelve, from at most two chunks.

Each tile has a fixed phase in the slot. Tiles 0 to 9 form the pairs (0,1),
(2,3), (4,5), (6,7), (8,9) in phases 0 to 4, and tiles 10 and 11 are alone in
phases 5 and 6. Phase 7 reads no bank, which leaves the single-ported dY banks
one write cycle in every slot.

The dealer walks the tiles in the order 0, 1, ..., 11 and gives each the next
unit, with two exceptions:

* an odd tile below 10 stays idle for the round when its partner holds a unit
  of another chunk, or a unit with the same bank key (below), because the two
  tiles of a pair are loaded in the same cycle from one dY read and two X reads;
* the round ends, leaving the remaining tiles idle, when the next unit belongs
  to a third chunk or when no units are left.

The bank key of a unit is

.. math::

   \kappa = (kw\,D_w + 4\,(q \bmod 2) + 3\,(r \bmod 2) + 5\,(kt \bmod 2)) \bmod 8

where ``r = h + kh D_h - P_h`` is the row that the unit reads in its chunk
(h). Two units of the same chunk with different keys read different X banks
at every position (see `Bank mapping`_). A unit deferred by this rule is dealt
to the next tile, so a conflict costs one idle tile for a round and never a
cycle. The order of units in a round is the tile order, which is also the
order in which the drain adds them.

For a 3x3x3 kernel with ``NQ = 1`` and unit dilations (the first job of the
sustained workload) any two consecutive items of one chunk have different keys, so the key never
leaves a tile idle. With ``h - P_h`` even the keys in item order are
0 1 2 3 4 5 0 1 2, 5 6 7 0 1 2 5 6 7, 0 1 2 3 4 5 0 1 2, and with it odd
3 4 5 0 1 2 3 4 5, 0 1 2 5 6 7 0 1 2, 3 4 5 0 1 2 3 4 5; no two neighbours are
equal. The chunk rule leaves an odd tile idle when a chunk boundary falls
inside a pair, at most one tile a round, so such a job deals its 27 units a
chunk in 28 rounds for every 27 (at most 96.4% of the lanes busy).

Slots and the tile's work
-------------------------

In a slot a tile takes one X word (four channels of one input position, one
per lane) and the dY of one output position (all eight co), and then in eight
consecutive non-stall cycles each lane performs one multiply-add per co, in
the order co = 0 .. 7, into its eight FP32 accumulators. The first slot of a
unit adds to negative zero instead of the accumulator, and the results of the
last slot go to the tile's drain buffer as the unit's 32 partial sums.

Accumulation order
------------------

Every weight ``dW[co][ci][kt][kh][kw]`` is formed exactly as follows.

1. For each chunk c, the partial sum is ``p_c = fma(... fma(fma(-0, x_0, y_0), x_1, y_1) ..., x_{W_out-1}, y_{W_out-1})``,
   over the positions ``w = 0 .. W_out-1`` in order, where ``x_w`` is the X
   value (zero where padded) and ``y_w = dY[co][t][h][w]``. Each ``fma`` is
   one multiply-add with one rounding (see `Numerics`_).
2. The bank value after chunk 0 is ``b_0 = p_0``, stored as it is, so a
   negative zero stays negative.
3. For chunk ``c > 0``, ``b_c = add(b_{c-1}, p_c)``.
4. The result is ``b_{C-1}`` for the job's ``C = T_out * H_out`` chunks. It is
   sent on the dW stream and is not written back.

A job of one chunk sends ``p_0`` itself.

Numerics
========

Formats are IEEE 754 binary32 (FP32) and bfloat16 (BF16: the upper 16 bits of
an FP32). Every rule below applies to the tile's multiply-add and, where it
concerns a sum, to the drain's add.

* Subnormal inputs: the ingest replaces every BF16 value with a zero exponent
  by a zero of the same sign before it is stored.
* Product: the product of two BF16 values is exact (a 16-bit significand). It
  is never rounded on its own.
* Multiply-add ``fma(a, x, y) = a + x*y`` and add ``add(a, b) = a + b``: the
  exact result is rounded once to a 24-bit significand, round to nearest, ties
  to even, with an unbounded exponent.
* Overflow: a rounded magnitude of ``2^128`` or more becomes infinity with the
  sign of the exact result.
* Subnormal results: a rounded magnitude below ``2^-126`` becomes a zero with
  the sign of the exact result.
* Exact zero: when the exact result is zero it is ``+0``, except that
  ``-0 + -0`` is ``-0``. A zero product has the sign ``sign(x) XOR sign(y)``.
* Infinities: ``inf * 0`` and ``inf + (-inf)`` are invalid. Otherwise an
  infinite operand or product gives an infinity with its sign.
* NaN: an invalid operation, or any NaN operand, gives the canonical NaN
  ``0x7FC00000``.

The reference documents describe floating-point multipliers built from Booth
recoding and compressor trees (Interleaved approximate FP32 multipliers for
CNN kernels, section on the radix-8 modified Booth multiplier). The tile may
use that structure for the significand product in its exact form only. No
approximate variant is used anywhere.

Memories
========

==================  =====  ======================  ================================
Use                 Count  Macro                   Word
==================  =====  ======================  ================================
X line buffer       8      ``fakeram_256x64``      four BF16 channels of one column
dY buffer           2      ``fakeram_256x64``      four co of one position
Accumulator bank    4      ``fakeregfile_128x64``  two FP32 entries
==================  =====  ======================  ================================

Line buffer
-----------

The eight X banks form 32 line slots of 64 words, eight words of each slot in
each bank. A line is one input row r of one frame of the current output
frame's window (index kt) for one quad q. The line of kt, row sequence number
``n`` and quad q is held in slot

.. math::

   slot = q\,(K_t R) + kt\,R + (n \bmod R)

where ``n = t H + r`` counts the rows streamed so far in the job (every output
frame streams all H rows of each frame in its window, so a row crosses the
port once for each output frame that reads it). The ring of R rows per frame
and quad must hold the rows of the chunks in flight and of the next one, which
gives the limit ``R >= E_h + 3 + max(0, E_h - 2 P_h)``: the rows of three
consecutive chunks of one output frame span ``E_h + 3`` sequence numbers, and
across the end of an output frame they span up to ``2 (E_h - P_h) + 3``.

Bank mapping
------------

Column ``col`` of the line ``(kt, r, q)`` lies in

.. math::

   bank = (col + 4 (q \bmod 2) + 3 (r \bmod 2) + 5 (kt \bmod 2)) \bmod 8, \quad
   address = 8\,slot + \lfloor col / 8 \rfloor

A tile on item (kt, kh, kw, q) at position s of chunk (t, h) reads
``col = s + kw D_w - P_w`` of row ``r = h + kh D_h - P_h``. For two tiles of
one pair, on one chunk and at one position, the bank difference is the
difference of their keys ``kappa``, whatever the position, so units with
different keys never meet on one bank. A read with ``col`` or ``r`` outside
the frame, or a frame before the first, reads no bank and is zero filled.

The four columns of one X beat (``col = 4g .. 4g+3``) lie in four different
banks at one address, so the ingest writes a beat in one cycle in which none of
them is read.

dY buffer
---------

The dY of chunk c lies in region ``c mod 4`` of both dY banks, at address
``64 (c mod 4) + w``. Bank 0 holds co 0 to 3 and bank 1 co 4 to 7 of the
position. Four regions of 64 positions hold the two chunks in flight and the
next, which sets the limit ``W_out <= 64``.

Accumulator banks
-----------------

The 1,024 FP32 entries of a job are indexed ``e = 32 i + 8 l + co`` for item i,
lane l (channel ``4q + l``) and co. The four banks together hold 512 words;
word ``m = e / 2`` holds entries ``2m`` (bits 31:0) and ``2m + 1`` (bits
63:32), and lies in bank ``m mod 4`` at address ``m / 4``. The banks are never
cleared: the drain writes the first chunk's partial sums without reading, so
neither an earlier job nor the power-up contents reach a result.

Operand pipeline
================

The read address and the operands at every tile's multiplier are four clock
edges apart, identical for all twelve tiles.

=====  ===========================================  ==========================
Edge   Register                                     Unit
=====  ===========================================  ==========================
E0     bank addresses, selects, zero fill, loads,   ``wge_addrgen``
       first/last flags, stall
E1     SRAM address latch; flags pipelined          banks, ``wge_shuffle``
E2     X word per tile (select and zero fill);      ``wge_shuffle``
       dY broadcast (128 bits); flags
E3     feed register beside each tile pair          ``wge_feed``
E4     operand register at the tile's input pins    ``wge_tile``
=====  ===========================================  ==========================

A tile's X register at E2 loads only when a word for that tile is selected,
and the dY broadcast register loads in every phase cycle in which a tile takes a word. E3 is
a plain register stage. E4 loads the X word, the dY word and the flags when
``op_load`` is high.

Stall
-----

The global stall is a cycle of a job in which the address generator issues
no phase while a slot may be in progress at some tile. It is raised when the
next round's chunks are not yet in the buffers (data not loaded), and before
the last slot of a round while the drain has not yet taken every partial sum
of the round before (drain buffers full, which also covers dW backpressure).
The stall travels with the operands as ``op_stall``: in a stall cycle a tile
performs no multiply-add and its slot does not advance, so a stalled cycle
reaches every tile in the same cycle and tiles never push back.

The address generator keeps ``op_stall`` low in the seven cycles that follow
the last phase of a round, and after the last slot of the job, so that the
multiply-adds of a finished slot always complete. Without that rule a job
with ``W_out = 1`` would wait for a drain that waits for the stalled tiles.
The ``STALLS`` counter counts every cycle of a job in which no phase was
issued, including the final drain.

Tile timing
-----------

The lane's multiply-add for co issues in the k-th non-stall cycle after the
load (k = co), and its result is written back before the same co issues in the
next slot, at least eight cycles later. The tile holds its 32 results of the
last slot in its drain buffer until the drain takes them, 64 bits (two
entries of one lane, co ``2j`` and ``2j+1``) at a time.

Drain
=====

For every unit of a round, in round order, the drain takes the tile's 16 words
and for each word forms the two entries' new bank value with two FP32 add
pipes: in the unit's first chunk it writes the partial sums, in the last chunk
it sends ``add(bank, partial)`` on the dW stream (``partial`` alone in a
one-chunk job), and otherwise it writes ``add(bank, partial)`` back. The
drain takes one word a cycle, so a round of twelve units drains in 192 cycles.
The read of a word and the write of its new value are at most 15 cycles apart,
so the same word in the next unit (16 words later) always reads the new value.

dW order
--------

The dW stream carries the items in item order, eight beats each. Beat b of
item i holds lane ``l = b / 2`` and co ``4 (b mod 2) + j`` in bits
``32j + 31 .. 32j`` for ``j = 0 .. 3``.

Clocks and resets
=================

``clk`` drives the hub, the tiles and every memory. ``ring_clk`` drives only
the ring node, the configuration and status registers and the ring side of the
crossings. The two are asynchronous, and no crossing depends on the ratio of
their frequencies.

Crossings
---------

=========================  =============  =====================================
Signal                     Direction      Scheme
=========================  =============  =====================================
start request              ring to clk    two-flop synchronizer (4-phase)
job configuration          ring to clk    held data, taken on the request
start acknowledge          clk to ring    two-flop synchronizer
compute side ready         clk to ring    two-flop synchronizer
busy, done                 clk to ring    two-flop synchronizers
stall counter request      ring to clk    two-flop synchronizer (4-phase)
stall counter snapshot     clk to ring    held data, read after the acknowledge
stall counter acknowledge  clk to ring    two-flop synchronizer
=========================  =============  =====================================

The compute side is ready when it is out of reset, every tile is released,
and it has seen the start request low since its reset. The node raises a start
request only while it holds a ``START`` to itself and the compute side is
ready, and withdraws it unanswered if the compute side stops being ready,
because that side then takes no request until it has seen the request low.
The node never drops a request that the compute side may still take, not
even in a ring reset, so the configuration stays unchanged until it has been
copied.

At a job's end busy falls and done rises at one edge. They cross as copies in
which done rises two ``clk`` periods before busy falls, more than the 889 ps
bound on either path, so the ring side never reads both low. It reads both
high as busy. At a start both change at once while the open ``START`` already
reads as busy.

A compute reset clears the stall counter snapshot only while no acknowledge
is up, so held data never change while the ring side may read them.

Synchronizer stages that bring status into a domain are not cleared by that
domain's reset, so a ring reset never shows a running job as idle.

Resets
------

Each reset pin passes a two-flop synchronizer in its own domain. A domain's
reset begins at the edge at which its synchronized reset is first seen: the
port flops of that domain (``x_ready``, ``dy_ready``, ``dw_valid`` for the
compute reset, ``ring_in_ready`` and ``ring_out_valid`` for the ring reset)
are cleared at that edge, and the logic behind them one edge later. The port
flops are released at the same edge as that logic, so no port accepts or
offers a transfer while the logic behind it is in reset. These outputs change
only at their own clock's edges. A transfer completed before the reset begins
belongs to the aborted job.

Counting as edge 1 the first rising edge of the domain's clock that samples
the pin at its new level, the synchronized reset is seen in the cycle after
edge 2. The port flops are therefore cleared at edge 3 after the pin falls
and stay low until edge 4 after the pin rises, when they can rise again at
the earliest, because the logic behind them has left reset at edge 3. A port
transfer at edges 1 to 3 after the fall is a normal transfer of the job that
is then aborted.

The compute reset reaches the tiles through a registered pipeline, and no job
starts until it has released every tile. A ``START`` that the node takes
during a compute reset is held until then.

A compute reset alone aborts the running job: no further dW beat of it is
sent, the configuration in the ring domain is kept, and the status reads busy
0 and done 0 once the crossing has settled. While no job is active, the X and
dY ports accept and discard every beat, so the router can empty the streams of
an aborted job. Software starts the next job only after the router has emptied
the old streams, and the router sends a job's data only after its start write
has completed on the ring.

A ring reset alone leaves a running job running on its own copy of the
configuration. The ring node is cleared, and a packet held in the node is
lost. A start request that is up stays up while the compute side is ready,
and its ``START`` stays pending, so status reads busy from the ``START`` on
and the job starts, but the response is lost. The reset clears a request
that the compute side is not ready to take, and that ``START`` is lost. The
configuration registers are cleared too, except while a start handshake is
still open: they then keep their values until the compute side has dropped
its acknowledge, and afterwards they may be kept or cleared. A job therefore
never starts from a partly cleared configuration. Status reads during and
right after a ring reset show the job as it is.

Implementation targets
======================

======================  ==========================================================
Item                    Target
======================  ==========================================================
Compute clock           889 ps at SS, 0.63 V, 100 C, 5% OCV; hold also at FF;
                        setup uncertainty 27 ps, hold 8 ps
Ring clock              5 ns, asynchronous to ``clk``
Modes                   ``func``; ``shift`` with every clock at 10 ns
Stream ports            inputs 360 ps, outputs 440 ps, ready signals included
Ring ports              2.0 ns in and out
Threshold voltage       SLVT at most 35% of the cells of each level; flops and
                        clock buffers LVT
Tile                    square, 60% starting utilization, routing M1 to M6,
                        signal pins on M5 on the north edge
Top                     L-shaped: the north-east quarter of the bounding box is
                        the cluster router; channels between tiles at most 12 um;
                        signals M1 to M7, supply straps M8 and M9
Pin edges               X and dY on the north-facing notch edge, dW on the
                        east-facing notch edge, ring and scan on the west edge
Static IR drop          3% per rail in all: 1% in the tile, 2% at the top
SRAM power              1.8 mW per macro in all (estimate); the clock-pin
                        energy in the typical-only SRAM views is left out
Operand latency         4 edges from line-buffer read address to operands, at
                        every tile
Throughput              48 MACs a cycle (12 tiles of 4 lanes) on at least 90% of
                        the cycles of the sustained workload
======================  ==========================================================

Sustained workload
------------------

The sustained workload is four jobs run back to back, each started once the
previous one reads ``DONE``. Every job has unit dilations and at least 12
items. The first is the 3x3x3 case for which the pairing above is worked.

===  =======================  ====  =====  =====  =====  ===========  =====
Job  Kernel (K_t, K_h, K_w)   NQ    P_t    P_h    P_w    W, H, T      Items
===  =======================  ====  =====  =====  =====  ===========  =====
0    3, 3, 3                  1     2      1      1      32, 4, 3     27
1    1, 3, 3                  2     0      1      1      32, 4, 2     18
2    1, 1, 3                  4     0      0      1      32, 4, 2     12
3    1, 4, 4                  2     0      2      2      32, 4, 2     32
===  =======================  ====  =====  =====  =====  ===========  =====

The cycles are counted from the first X beat taken to the last dW beat sent,
both included, with the gaps between jobs in which the ring master waits for
``DONE`` and starts the next job. The multiply-adds are those of the jobs'
definition, ``items * 32 * T_out * H_out * W_out`` a job, padded positions
included, so the utilization is their sum over 48 times the cycles.

RTL freeze
==========

The RTL is frozen from commit ``77ff3c8``. From then on a change to the RTL
needs a reason from a sign-off report, a review finding or a failing test,
given in its commit message, and line and branch coverage of the testbench
runs in CI. The 60% starting utilization gives these outlines:

=====  ==============================================================
Level  Outline
=====  ==============================================================
Tile   66.96 um square die, 64.80 um square core, 61.1% starting
       utilization (2,567.6 um2 of cells with scan flops)
Top    L in a 384.48 um square box whose north-east quarter
       (192.24 um square) is the notch, tile blocks 145.80 um square,
       bars 45.36 um wide
=====  ==============================================================

Scan and clock gating
=====================

Every flop is a mux-D scan flop. The tile has four chains, and the top stitches
the tile chains and its own ``clk`` flops into sixteen chains of similar
length, with the ``ring_clk`` flops on a chain of their own. No chain ends on
a synchronizer's first stage. Clock gates (``wge_clock_gate``, an ICG with its
test enable on ``scan_en``) gate every accumulator, every drain-buffer entry
and every idle unit of the hub, and the synchronized reset is ORed into every
enable, so gated registers see the reset.

Clock tree
==========

The top's ``clk`` tree serves 9,196 registers, 96 clock gates, 18 memory
clock pins and the twelve tile ``clk`` pins. It is built from the data flow
in three parts: the top's own registers and memories on one balanced tree,
the tiles on a branch of their own, and the scan chains ordered along the
tree.

Registers and clock gates
-------------------------

A register's group is the clock gate in front of it, or the register tree
for the ungated ones. The tree builder gives the gates a tree of their own
and the ungated registers another, both fed from the port's net. Every group
without a stated lead is padded at its head (the gate's ``CLK`` pin, or the
input of the register tree's root buffer) until its mean arrival at FF lies
within 3 ps of the latest such group's mean. Pads only add delay, so no
group can be brought earlier than its natural arrival; a group with a lead
that arrives later than its goal keeps its natural arrival, and the clock
script lists it. The budget follows from hold at FF:

==========================================  ==========
Item at FF                                   Value
==========================================  ==========
clock to ``QN`` of ``SDFHx1``                29 to 33 ps
hold time at ``SI`` and ``D``                -5 to +10 ps
hold uncertainty                             8 ps
flow's hold margin                           10 ps
==========================================  ==========

A direct path from one register to the next (a scan ``SI`` path, a
shift register) therefore holds only while launch and capture are within
about 10 ps of each other, derate included. Balancing the groups' means
keeps the paths between groups within that budget. Each scan chain keeps
the registers of one group together, and the groups follow a serpentine of
their centres, so that few ``SI`` paths cross between groups.

Two kinds of group are clocked early on purpose:

* Registers that capture from an input port, 30 ps at FF. The ports' hold
  budget counts from the registers' mean arrival with a minimum input delay
  of zero.
* Memories, 50 ps at FF. The SRAM views ask 50 ps of hold at every input
  and give 218 ps from clock to output, so an early memory clock costs
  nothing on its read paths. Each memory's leaf buffer hangs two levels up
  the register tree and is padded back to its lead.

Port budgets count from the registers' mean clock arrival at each corner
(``at_mean_arrival`` in the constraints), so a lead is measured against that
mean. The leads are set at FF. At SS they grow with the ratio of the pads'
delays, to about 57 ps for the port groups and 96 ps for the memories,
which the memories' input setup must absorb.

The skew limit of the top's registers is 60 ps at SS and 40 ps at FF over
all of them, leads included, at the mean of early and late arrival without
derate. Balancing group means does not bound the skew between leaves inside
a group. Direct paths that the skew and the 5% derate leave short of hold
(between groups, out of the port groups, and the ``SI`` paths into and out
of the tiles' chains) are repaired by the flow's hold repair. The target is
at most one hold buffer per top flop.

Leaves
------

The global router takes the tree builder's last-level nets as signal nets,
on M2 and M3, while the nets above them are routed on M4 and up. A tree
buffer that lies more than 40 um from the centre of its loads is therefore
moved there once the tree is built, so that the long wire lies on the net
above it. A register still more than 40 um from its leaf buffer gets a leaf
buffer of its own on that net. In release 1.0 one leaf buffer of
``u_shuffle.g_word[7]`` lay 66 um from its registers, and their clock pins
saw 131 ps of slew at TT against the 60 ps limit.

The tree builder's last level joins up to fifteen leaf buffers over nets of
up to about 110 um, so the leaves of one group spread by some 40 ps. Each
leaf is padded toward its group's latest leaf, with the number of pads that
gives the smaller error at SS or FF, each weighed by that corner's skew
limit. After the tree, each scan chain's registers are ordered by leaf
inside each clock gate's run, so that few ``SI`` paths cross between leaves.

The clock stage balances the leaves on the placement estimate, and the
routed wires of the long tree nets read up to twice the estimate's delay:
in release 1.2 the routed leaves arrived -31 to +88 ps from the estimate at
SS. So the ECO, before any repair, compares each leaf with the median of its
group's leaves on the routed database's extraction, at SS and FF, and takes
pads out of the chain in front of the leaf or adds them, with the same
weighing by the corners' skew limits. The first pad of each chain stays in
that pass, so that the tree net above keeps its routed wire
(``flow/eco_leaf_balance.tcl``, record ``top_tile_lead``). Since both passes
measure against medians, a leaf late in a late group can stay after every
other register; a last pass sets each leaf's planned arrival against the
latest leaf that has no pad to give up and takes pads out of every later
leaf, latest first and whole chains included, while the leaf stays after
the early edge of the registers (the arrival that 1% of them precede).

A memory's leaf buffer sits on the nearest ground strap of the channel
beside the memory's clock pins. Placed just past the memory's halo, it drew
its current over 4 um of M1 rail, which gave the top's worst ground drop in
release 1.0 (2.04% against 2%).

Tiles
-----

The tiles take ``clk`` over a branch that leaves the port beside the
register tree's root: a root buffer at the port, a buffer toward each of
the three tile blocks, a buffer at the middle of each pair's pin edge (with
a repeater at the corner of the route where that leg exceeds 100 um) and a
driver within 3 um of every tile's ``clk`` pin. Each tile's ``clk`` pin
leads the feed registers of its pair by the tile's own insertion delay,
162.4 ps at SS and 99.0 ps at FF in the tile's views, so that E3 and E4 are
clocked together (E3 to E4 within 30 ps at both corners). The lead is set
for both corners by pads at the branch's root and in front of each driver,
and is checked at both corners in flat timing. The ECO sets each lead again
on the routed database's extraction, against both the mean of the pair's
feed registers and the register that launches the tile's ``op_load`` pin, by
pads taken out of or added to the chain in front of the tile's driver
(``flow/eco_tile_lead.tcl``). The whole chain may go, the driver then taking
the pair's net: tiles 2 and 3 sit behind the corner repeater and have few
pads. The ``op_load`` figure is read against the tile's mean insertion
delay, where flat timing reads the register inside that captures
``op_load``; it takes the offset that flat timing showed against it at all
twelve tiles of release 1.5 (8 ps at SS, 3 ps at FF). Because the tile and the feed
registers part at the port, the derate applies to both whole clock paths,
so a tile clocked late is worse for hold than one clocked early. Where the
branch is slower than the lead, the register tree's roots are padded
instead.

Every pair has its own feed registers, ``op_dy`` included. The six pairs
take the same dY word, stall and tile reset, so the RTL marks these
registers to be kept; otherwise synthesis merges the six copies into one
set, which then drives all twelve tiles from one place. In release 1.0 that
merged set missed setup by 24.2 ps at tile 7 and the slew limit at tile 7's
``op_dy`` pins. Kept, each set is placed at its pair's feed site with the
rest of the feed stage.

In shift mode both clocks run at 10 ns and stay asynchronous, with the same
889 ps bound on the paths between them as in ``func``. No ``SI`` path
crosses between ``clk`` and ``ring_clk``.
