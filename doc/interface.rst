=========
Interface
=========

This is what is seen at the ports and registers of ``wge_top`` and
``wge_tile``. It is complete enough to verify the block from. The
computation and its exact order are in :doc:`specification`.

Top-level ports
===============

=======================  =====  ============  ===============================================
Port                     Dir    Clock         Function
=======================  =====  ============  ===============================================
``clk``                  in     .             compute clock, 889 ps
``rst_n``                in     async         compute reset, active low
``x_data[255:0]``        in     ``clk``       X beat
``x_valid``              in     ``clk``       X beat offered
``x_ready``              out    ``clk``       X beat taken when ``x_valid`` is also high
``dy_data[255:0]``       in     ``clk``       dY beat
``dy_valid``             in     ``clk``       dY beat offered
``dy_ready``             out    ``clk``       dY beat taken
``dw_data[127:0]``       out    ``clk``       dW beat
``dw_valid``             out    ``clk``       dW beat offered
``dw_ready``             in     ``clk``       dW beat taken
``ring_clk``             in     .             ring clock, 5 ns, asynchronous to ``clk``
``ring_rst_n``           in     async         ring reset, active low
``ring_in_data[47:0]``   in     ``ring_clk``  packet from the upstream node
``ring_in_valid``        in     ``ring_clk``  packet offered
``ring_in_ready``        out    ``ring_clk``  packet taken
``ring_out_data[47:0]``  out    ``ring_clk``  packet to the downstream node
``ring_out_valid``       out    ``ring_clk``  packet offered
``ring_out_ready``       in     ``ring_clk``  packet taken
``scan_en``              in     .             scan shift enable, 0 in functional mode
``scan_in[15:0]``        in     ``clk``       compute-domain scan chain inputs
``scan_out[15:0]``       out    ``clk``       compute-domain scan chain outputs
``scan_ring_in``         in     ``ring_clk``  ring-domain scan chain input
``scan_ring_out``        out    ``ring_clk``  ring-domain scan chain output
=======================  =====  ============  ===============================================

Every stream and ring port is a valid/ready handshake: a transfer happens at a
rising edge at which valid and ready are both high. Valid must not depend on
ready, and an offered beat must be held unchanged until it is taken. Every
output of the block comes straight from a flop.

X stream
--------

A beat holds four consecutive columns of one line (one quad of one input row
of one frame). Word ``j`` (bits ``64j+63 .. 64j``) is column ``4g + j``, and
channel ``4q + l`` of a column is in bits ``16l+15 .. 16l`` of its word.
For each output frame t in order, the job's X stream is

.. code-block:: none

   for r in 0 .. H-1:                    input row
     for kt in 0 .. K_t-1:               frame t + kt*D_t - P_t, skipped while negative
       for q in 0 .. NQ-1:               quad
         for g in 0 .. W/4-1:            column group
           one beat

so a job takes ``sum over t of H * (number of kt with t + kt D_t >= P_t) * NQ * W / 4``
X beats.

dY stream
---------

A beat holds two consecutive positions of one output row: position ``2m`` in
bits 127:0 and ``2m + 1`` in bits 255:128, co j of a position in bits
``16j+15 .. 16j``. The stream runs over t, then h, then m in order, with
``ceil(W_out / 2)`` beats a row. When ``W_out`` is odd the upper half of the
last beat of every row is ignored. A job takes ``T_out * H_out * ceil(W_out/2)``
dY beats.

dW stream
---------

A job sends ``8 * n_items`` beats of four FP32 values, in the order given in
the specification (dW order). The last beat of a job is followed by busy
falling and done rising in the status register.

Flow control
------------

While a job is active, the X and dY ports take exactly the job's beats, each
as soon as its buffer space is free, and then hold ready low until the job
ends. The X port takes at most one beat every second cycle and the dY port one
every third (two cycles apart only at a job's first beats and after a row's
one-position beat), and a write waits for a cycle in which none of its banks
is read. While no job is active (after a reset, or after a job has ended) both
ports take and discard every beat offered, one a cycle on each port. The X and dY streams are
independent, and either may pause at any time; the engine stalls until the
data it needs has arrived. ``dw_ready`` may be held low for any time; the
engine then stops at the next round whose drain cannot proceed and resumes
without loss.

Register ring
=============

A packet is 48 bits:

==========  ======  =====================================================
Bits        Field   Meaning
==========  ======  =====================================================
47:46       op      1 write, 2 read, 3 response (0 is not sent)
45:40       hop     nodes still to pass before the target
39:32       addr    register address in the target node
31:0        data    write data in a write, read data in a read's response,
                    0 in a read and in a write's response
==========  ======  =====================================================

A node forwards every response unchanged, forwards a request with ``hop``
above zero with ``hop`` one less, and performs a request with ``hop`` zero,
replacing it by a response with the same ``hop`` and ``addr``. Every request
gets exactly one response. The node passes one packet per ``ring_clk`` cycle
with one cycle of latency, and holds a packet (ready low) while it performs a
request that must wait for the compute domain. A ``START`` write is held one
cycle before the node decides it, so a refused or dropped ``START`` leaves two
cycles after it was taken, and ``ring_in_ready`` is low for the cycle between.
A packet in the node when the ring reset asserts is lost.

Registers
---------

=======  ============  ======  ==================================================================
Addr     Name          Access  Fields
=======  ============  ======  ==================================================================
0x00     ``ID``        R       0x57474531
0x01     ``CONTROL``   W       bit 0 ``START``: write 1 to start a job; reads 0
0x02     ``STATUS``    R       bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``CONFIG_ERROR``,
                               bit 3 ``START_DROPPED``
0x03     ``STALLS``    R       stall cycles of the running or last job; a compute reset
                               clears it
0x04     ``FRAME``     RW      ``W`` [6:0], ``H`` [15:8], ``T`` [23:16]
0x05     ``KERNEL``    RW      ``K_t`` [2:0], ``K_h`` [6:4], ``K_w`` [10:8], ``D_t`` [14:12],
                               ``D_h`` [18:16], ``D_w`` [22:20], ``P_h`` [26:24], ``P_w`` [30:28]
0x06     ``CHANNELS``  RW      ``NQ`` [5:0]
=======  ============  ======  ==================================================================

Unused bits read 0 and ignore writes. A read or write of any other address
gets a response with data 0 and has no effect. Every register resets to 0 on
the ring reset, with two exceptions. ``STATUS`` bits 0 and 1 follow the
compute domain and a ``START`` whose request outlasts the reset. The
configuration registers keep their values while a start handshake is open,
and once it has closed they may be kept or cleared.

Starting a job
--------------

A write of ``START`` does one of three things:

* The configuration breaks a job limit: the job does not start, and
  ``CONFIG_ERROR`` is set. The response leaves two cycles after the write was
  taken.
* The engine is busy: the write is dropped, and ``START_DROPPED`` is set. The
  response leaves two cycles after the write was taken.
* Otherwise the node holds the packet and raises the start request once the
  compute domain is out of reset with every tile released. It sends the
  response when the compute domain has acknowledged the request. The compute
  domain copies the configuration when it takes the request and sets busy in
  the same cycle, so a status read behind the start write reads busy, and the
  job is active (its ports accept its data) before the response leaves the
  node.

When a START breaks a limit while the engine is busy, ``CONFIG_ERROR`` is
set and ``START_DROPPED`` is not. A refused or dropped START changes no other
``STATUS`` bit. An accepted start clears ``CONFIG_ERROR``, ``START_DROPPED``
and ``DONE``.
Configuration writes while a job runs change only the next job's
configuration. ``BUSY`` reads 1 from the start write onward until the last dW
beat has been sent, and ``DONE`` then reads 1 until the next accepted start.

Reading ``STALLS`` holds the packet while the compute domain takes a snapshot
of its counter, then returns it. The counter clears when a job starts and
counts every cycle of the job in which the address generator issued no phase.

Requests that meet
==================

================================================  ==============================================
Case                                              Outcome
================================================  ==============================================
Ingest write and operand read on one bank         The read has the cycle; the write waits for a
                                                  cycle in which none of its banks is read.
Two tiles of one pair on one X bank               Never happens: the dealer leaves the odd tile
                                                  idle (bank key rule).
Same accumulator word in consecutive units        The second read sees the first write (16
                                                  cycles apart, write within 15).
dW backpressure against the drain                 The drain waits; the address generator stalls
                                                  before the last slot of the next round.
Configuration write during a job                  Takes effect at the next start only.
``START`` during a job                            Dropped, ``START_DROPPED`` set.
Compute reset during traffic                      Job aborted, no further dW beat; ports stop at
                                                  the edge the synchronized reset is seen.
``START`` taken during a compute reset            Held until every tile has left reset; the job
                                                  then starts and the response leaves.
Compute reset while a ``START`` waits for its     A job it had started is aborted. The node
response                                          either sends the response (``STATUS`` then
                                                  reads ``BUSY`` 0 and ``DONE`` 0) or holds the
                                                  ``START`` and starts the job again once every
                                                  tile has left reset, then sends the response.
``STALLS`` read across a compute reset            Returns the snapshot taken at its acknowledge,
                                                  0 if the reset came first.
Ring reset during a job                           Job continues; status keeps busy and done.
Ring reset while a ``START`` waits for its        If its request is up and the compute domain is
response                                          still out of reset with every tile released,
                                                  the request is kept and the job starts with
                                                  the whole configuration.
                                                  ``STATUS`` reads ``BUSY`` from the ``START`` on,
                                                  and the response is lost. Otherwise the reset
                                                  clears the request and the ``START`` is lost.
Beats offered while no job is active              Taken and discarded.
================================================  ==============================================

Tile ports
==========

``wge_tile`` has ``LANES`` lanes (4 in this design). Every input is registered
at the tile's edge (E4 for the operands) and every output comes from a flop.

=========================  ====  ===========================================================
Port                       Dir   Function
=========================  ====  ===========================================================
``clk``                    in    compute clock
``rst_n``                  in    synchronous reset, active low, from the top's pipeline
``op_x[16*LANES-1:0]``     in    X word, lane l (channel ``4q+l``) in bits ``16l+15..16l``
``op_dy[127:0]``           in    dY of one position, co j in bits ``16j+15..16j``
``op_load``                in    load ``op_x``, ``op_dy``, ``op_first`` and ``op_last``
``op_first``               in    first slot of a unit: accumulate from -0
``op_last``                in    last slot of a unit: results go to the drain buffer
``op_stall``               in    stall cycle: no multiply-add, slot does not advance
``drain_valid``            out   the drain buffer holds a unit's ``8*LANES`` partial sums
``drain_data[63:0]``       out   current word: lane ``k/4``, co ``2(k mod 4)`` in 31:0 and
                                 ``2(k mod 4)+1`` in 63:32, for word k = 0 .. ``4*LANES-1``
``drain_pop``              in    advance to the next word; after the last word the buffer is
                                 empty
``scan_en``                in    scan shift enable
``scan_in[3:0]``           in    scan chain inputs
``scan_out[3:0]``          out   scan chain outputs
=========================  ====  ===========================================================

``op_load`` and ``op_stall`` are never high in the same cycle. After a load,
the lane performs co 0 .. 7 in the next eight cycles that are not stalled.
``op_stall`` sampled high at an edge stops the multiply-add of the cycle after
that edge. ``drain_valid`` rises six edges after the edge that samples
``op_stall`` low for the last slot's co 7, at the edge that writes that result
into the drain buffer. A ``drain_pop`` sampled at one edge replaces the word
on ``drain_data`` at the next edge. The drain buffer must be empty when the
last slot's results arrive; the address generator guarantees it, and an
assertion in the tile checks it. ``drain_pop`` is only high while
``drain_valid`` is high.
