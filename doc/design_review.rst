=============
Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it, before design work began, and again on a second reading of
the plan. Each row gives the failing case, its severity, the change made, and
the test or run that covers it. Rows marked open are not yet covered by a
passing test or run.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Rounds of twelve units per chunk leave tiles idle: a 32-item job runs
       rounds of 12, 12 and 8 (at most 88.9% busy), a 27-item job 75%.
     - high
     - Units are dealt continuously across chunk boundaries, at most two chunks
       a round (specification, Rounds and dealing).
     - bench run ``workload`` (``mac_utilization_pct`` at least 90);
       bench run ``small_job``
   * - R2
     - The accumulator banks keep the previous job's sums, and the first job
       after power-up adds to unknown contents.
     - high
     - The first chunk of a job writes its partial sums without reading; a
       negative zero partial sum is stored as it is.
     - bench run ``back_to_back``; gate simulation from random memory contents
   * - R3
     - ``LANES`` of 3 or 5 does not fit the four-channel word.
     - medium
     - ``LANES`` = 4 is the design point; the tile RTL takes 3 to 5 for the
       first synthesis.
     - first tile synthesis at 3, 4 and 5 lanes (runs/)
   * - R4
     - An X line crosses the port once per output frame that reads it, not
       once.
     - medium
     - The X stream order states it; the beat count per job is given in the
       interface.
     - bench run ``workload`` counts X beats against the formula
   * - R5
     - Ports keep transferring after a reset asserts, and a gated dW output
       register never sees the synchronous reset.
     - medium
     - The reset of a domain is defined to begin at its synchronized reset,
       with the port flops cleared one edge before the logic; the synchronized
       reset is ORed into every clock-gate enable. The raw-pin gates of the
       plan were removed (row S1).
     - bench runs ``compute_reset`` and ``ring_reset``
   * - R6
     - A ring reset clears the busy synchronizer and shows a running job as
       idle.
     - medium
     - Synchronizer stages into a domain are not cleared by that domain's
       reset.
     - bench run ``ring_reset``
   * - R7
     - Tile pins planned on M7, above the tile's top layer.
     - high
     - Every tile signal pin is on M5 on the north edge.
     - tile routing check; floorplan script (pin layer and side)
   * - R8
     - E3 to E4 crosses the hierarchy with no clock budget; a stock tree
       clocks the tile 85 ps late and hold at E4 needs thousands of buffers.
     - medium
     - The top's tree reaches each tile's ``clk`` pin earlier by the tile's
       insertion delay, E3 and E4 within 30 ps at both corners.
     - the top's clock script leads each tile's ``clk`` pin by the tile's
       insertion delay, and the ECO sets each lead again on the routed
       parasitics (record ``top_tile_lead``). Flat timing
       (``scripts/check_flat_timing.py``) passes in the release run of
       ``6100a76`` (record ``release_6100a76``), E3 to E4 -5.2 to +20.9 ps
       at SS and -1.0 to +13.3 ps at FF at all twelve tiles, and the
       clock-tree check reads -7.8 to +12.4 ps at SS and -6.8 to +11.1 ps
       at FF
   * - R9
     - The dY banks (42 um, 46 um with halo) do not fit a 45 um bar.
     - medium
     - Both dY banks are in the lower bar beside the X banks.
     - floorplan script; legal placement of the top
   * - R10
     - The locked cell ceilings allow three times the estimate.
     - medium
     - No change: the ceiling is twice the estimate on purpose. The estimate is
       held by the ``LANES`` choice and by the cell count of every synthesis.
     - cell count of each synthesis in runs/

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Raw-pin gates drop ``x_ready``, ``dy_ready``, ``dw_valid`` and the ring
       output valid asynchronously inside the router's setup and hold window,
       so the router, which is not reset, can see a torn handshake.
     - high
     - No raw-pin gates. These outputs come from flops cleared by the
       synchronized reset one edge before the logic behind them, and the
       domain's reset is specified to begin there.
     - bench runs ``compute_reset`` and ``ring_reset``; structure check of the
       final netlist (outputs from flops)
   * - S2
     - An output row wider than 85 positions does not fit the dY banks, and a
       job of a 160-position row hangs or overwrites live dY.
     - medium
     - The limits ``W <= 64`` and ``W_out <= 64`` are specified from both
       buffers (four dY regions of 64 positions, line slots of 64 columns), and
       a start that breaks them is refused with ``CONFIG_ERROR``.
     - bench run ``ring_access`` (a start over the limit)
   * - S3
     - Re-pairing tiles between rounds makes a tile's new slot overlap its
       last one, and fixed phases with in-order dealing leave no dY write
       cycle.
     - high
     - Every tile has a fixed phase: five shared phases, two single ones and
       phase 7 free for dY writes. The dealer leaves an odd tile idle when its
       partner's unit is of another chunk or has the same bank key.
     - addrgen unit bench (phases, pairing, banks); bench run ``workload``
   * - S4
     - After a compute reset the router's leftover beats become the next job's
       data.
     - high
     - While no job is active the X and dY ports take and discard every beat.
       Software starts a job only after the old streams are empty, and the
       router sends a job's data after the start write has completed.
     - bench run ``compute_reset``
   * - S5
     - A status read right after a start write returns the previous job's
       done.
     - medium
     - The ring node holds the start write until the compute domain has
       acknowledged it and set busy, so any later read sees busy.
     - bench run ``ring_access``
   * - S6
     - The ring input cannot refuse a request while its node is in reset.
     - medium
     - Both ring ports have a ready against the data direction;
       ``ring_in_ready`` comes from a flop held low in reset.
     - bench run ``ring_reset``

Design review of the specification
==================================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Resolving an X bank conflict inside a pair by reading one word a cycle
       early makes that tile's operand latency five edges, which breaks the
       fixed four-edge latency.
     - high
     - Conflicts are avoided at dealing time with the bank key, so every read
       is four edges from its operand register. A conflict costs an idle tile
       for one round, never a cycle.
     - operand latency script at every tile; addrgen unit bench
   * - D2
     - The drain may read an accumulator word in the next unit before the
       previous unit's write of the same word has landed (a one-item job
       deals the same item to consecutive units).
     - medium
     - Units drain 16 words each in order, and the read-to-write distance is
       at most 15 cycles.
     - bench run ``small_job`` with a one-item job; drain unit bench
   * - D3
     - A pointwise layer (1x1x1 kernel) with 32 input quads is refused: the
       row ring needs ``K_t R NQ <= 32`` with ``R`` at least 4, so ``K_t NQ``
       is at most 8, whatever the row width.
     - medium
     - No change in this pass. The 32 line slots of 64 columns are sized for
       3D kernels over rows of up to 64 columns; a wider channel count is
       split over jobs by input channel, whose weights are disjoint. The
       specification states the limit.
     - bench run ``ring_access`` starts a 1x1x1 job with 32 input quads
       and expects ``CONFIG_ERROR``
   * - D4
     - The six pairs' feed registers take the same dY word, stall and tile
       reset, and synthesis merges them into one set that drives all twelve
       tiles from one place. In release 1.0 that set missed setup by 24.2 ps
       at tile 7 and the 320 ps slew limit at tile 7's ``op_dy`` pins.
     - high
     - The RTL marks the feed stage's registers to be kept, so each pair
       has its own set at its feed site (specification, Tiles).
     - floorplan check, feeds item (no feed register shared by several
       pairs, each within 60 um of its pair's pins); sign-off setup and
       slew. They pass in the release run of ``6100a76`` (record
       ``release_6100a76``), with 16 of 16 floorplan items, setup
       +11.5 ps at SS and worst data slew 318.6 ps, as they did on record
       ``top_eco_rerun`` (+9.0 ps and 299.7 ps)
   * - D5
     - A top scan chain that begins at a tile's ``scan_in`` pin gives the
       port's functional-mode budget (360 ps) to a tile clocked about 250 ps
       ahead of the top's registers: -30.6 ps at SS from ``scan_in[5]`` in
       release 1.0.
     - medium
     - Each top chain opens on its own flop nearest the scan input port
       (implementation, Scan).
     - sign-off setup in ``func``; scan shift through every chain
       (``scripts/check_scan.py``). Both pass in the release run of
       ``6100a76`` (record ``release_6100a76``)
       (setup +11.5 ps at SS, 17 chains), as they did in the run of
       ``b9fc8db`` (record ``release_1_1``, +19.3 ps)
   * - D6
     - The top's ECO judges hold on the routed wires, then routes every net
       again along its guide. A net that the first route drew with a detour
       comes out shorter: ``net9822`` went from 21.9 to 12.5 fF, and a path
       that the repair had read at +16.8 ps read -14.1 ps at FF after the
       route (closure rebuild). The repair's buffered nets, judged on the
       placement estimate, left six pins over the slew limit.
     - high
     - Hold is judged at FF on each signal net's shorter wire, routed or
       estimated; after the route, a pass of threshold-voltage swaps on the
       extraction of that route repairs slew and small setup and hold misses
       without moving a wire (implementation, ECO).
     - passes in the release run of ``6100a76`` (record
       ``release_6100a76``), as first on record ``top_eco_rerun``. Hold is
       repaired a second time at FF on the routed wires, and nets over
       280 ps on their routed wires are buffered before ``repair_design``.
       Sign-off reads hold +5.7 ps at FF and worst data slew 318.6 ps,
       where the run of ``b9fc8db`` (record
       ``release_1_1``) had left hold -1.2 ps on 2 endpoints and 2 pins over
       the slew limit

Review of the clock tree
========================

The clock-tree section of the specification was reviewed against the
requirements and the specification alone, by working cases through it with
numbers from the kit's Liberty tables (clock to output, setup and hold of
``SDFHx1``, ``ICGx1``, ``BUFx2``, ``BUFx12`` and the SRAM views), at SS and
FF with the 5% derate. The review was made while the first build of the new
tree was running, so its findings were folded into the specification after
that build had started. Rows marked open are not covered by a passing run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Two registers in different groups on a direct ``Q`` to ``SI`` path
       at FF: the derate alone (13.4 ps over five ``BUFx12`` levels and a
       gate) exceeds the 10 ps direct-path budget, and the 40 ps skew limit
       allows far more (-35.3 ps).
     - high
     - The chains keep each group together, so few ``SI`` paths cross
       groups, and the flow's hold repair covers those that do. The
       specification states the repair and its target.
     - hold buffers by class (``scripts/check_clock_tree.py``, item 4).
       ``SI`` violators before repair fell from 2,424 to 124 when the chains
       were grouped (record ``top_clock_tree``). Sign-off hold passes at
       +5.7 ps at FF with 654 hold buffers on ``SI`` pins in
       the release run of ``6100a76`` (record ``release_6100a76``)
   * - C2
     - The lead is set at FF only; the top's paths and the tile's tree scale
       differently between corners, which puts E3 to E4 at SS at +27.1 to
       +37.5 ps against 30 ps.
     - high
     - The lead is checked at SS in flat timing; a miss is repaired on the
       routed database.
     - ``scripts/check_flat_timing.py`` at SS and FF passes in the release
       run of ``6100a76`` (record ``release_6100a76``), the ECO having set
       each tile's lead on the routed parasitics at both corners (record
       ``top_tile_lead``): E3 to E4 at most +20.9 ps at SS and +13.3 ps at
       FF
   * - C3
     - E3 to E4 has no direction: the tile and the feed registers part at
       the port, and a tile 30 ps late misses hold by 14.5 ps at FF.
     - medium
     - The specification states that a late tile is the worse case. No
       tighter window has been set.
     - flat timing at FF gives the direction per tile. In the release run
       of ``6100a76`` (record ``release_6100a76``) tile 3 is 1.0 ps early
       and the other tiles 1.2 to 13.3 ps late, with hold slack into every
       tile at least +26.9 ps (tile 9)
   * - C4
     - Registers that capture from a port, 30 ps early, launch into the next
       stage early: direct paths out of them miss hold by 25.3 ps at FF.
     - medium
     - Covered by hold repair, like C1.
     - hold buffers by class
   * - C5
     - The clock that the port delays refer to is not defined.
     - medium
     - The specification states that port budgets count from the registers'
       mean arrival at each corner.
     - sign-off port budgets (``at_mean_arrival``)
   * - C6
     - The 3 ps rule and the two early kinds of group contradict each other,
       and no SS lead is given.
     - medium
     - The rule holds the groups without a lead; the SS leads are given.
     - clock script log (groups that stay from their goal are listed)
   * - C7
     - A memory clock taken two levels up the register tree is 38.9 to
       55.6 ps early at FF, and pads cannot add lead.
     - medium
     - No change yet. The clock script lists every memory that stays later
       than its goal.
     - open: the clock stage of the run of ``b9fc8db`` (record
       ``release_1_1``), whose route record ``top_eco_rerun`` reuses, leaves
       four memories 9.7 to 14.3 ps later than their goal (``4_1_cts.log``),
       and that top has 45 hold buffers on memory inputs alone
   * - C8
     - No skew limit inside a group: a 15.9 ps leaf skew is the most a
       direct path affords at FF (5.9 ps without hold buffers).
     - medium
     - No change: the tree builder's leaves are taken as they come, and
       hold repair covers the paths.
     - open: register skew at FF, item 1 of the clock-tree check, reads
       49.0 ps against 40 ps in the release run of ``87e3a04`` (record
       ``release_87e3a04``), after the ECO's leaf balance and late edge on
       the routed parasitics; the latest register is the lone far register
       ``u_ingest.dy_write_address[0]`` at 311.9 ps, 7.4 ps after the next,
       and the ungated registers alone read 23.8 ps. Release 1.3 read
       64.1 ps and release 1.5 53.6 ps
   * - C9
     - ``ICGx1`` into 23 fF takes 61.1 ps at FF and 133.7 ps at SS, so gated
       groups drift at SS from a balance set at FF.
     - low
     - No change; the drift was expected to stay within the SS skew limit.
     - register skew at SS, item 1 of the clock-tree check, passes in the
       release run of ``87e3a04`` (record ``release_87e3a04``) with 57.0 ps
       against 60 ps, the gated registers reading 57.0 ps and the ungated
       ones 33.8 ps; the latest are padless gated groups of ``u_addrgen``
       and ``u_drain`` at 507.9 ps, the earliest the ingest's X and dY beat
       registers, early on purpose. Release 1.5 read 68.4 ps, with one
       late leaf of ``u_shuffle.g_word[9]``
   * - C10
     - Shift mode: nothing states that ``clk`` and ``ring_clk`` stay
       asynchronous.
     - low
     - The specification states it, as the shift constraints have it.
     - ``constraints/wge_top_shift.sdc``; sign-off timing in ``shift``
   * - H1
     - The first top trees needed about 15,000 hold buffers (1.7 a flop) at
       the tree and 22,731 in the routed top of record, because the tree
       builder hung the clock gates on the tiles' early branch and the scan
       chains crossed between the branches.
     - high
     - The tree described in the specification (Clock tree): groups padded
       to one arrival, the tiles on their own branch, chains grouped by
       gate, hold repair at the tool's default buffer limit in the clock
       stage and the ECO. The global route stage repairs setup alone
       (implementation, Global route).
     - ``scripts/check_clock_tree.py`` item 4 (at most one hold buffer per
       flop); open: 9,615 hold buffers, 1.02 a flop, in the release run of
       ``87e3a04`` (record ``release_87e3a04``), 8,008 from the clock stage
       and the rest from the ECO once its clock balance had brought the
       routed leaves back; release 1.5 had 9,605 and release 1.3 11,065
       (1.18 a flop, record ``release_6100a76``). The clock stage's buffers lie mostly on paths between
       clock groups that share only the first tree buffers (record
       ``top_tile_lead``). Release 1.2 had 12,088, 1.28 a flop (record
       ``release_6abb23e``). With hold repaired at global route as
       well, the run of ``3564782`` had 12,633, 1.34 a flop (record
       ``release_3564782``), and that of ``b9fc8db`` 12,157, 1.29 a flop
       (record ``release_1_1``). Repairing setup alone there was first
       tried in the probe of record ``top_grt_hold``
   * - C11
     - The global router takes leaf nets as signal nets on M2 and M3. A leaf
       buffer of ``u_shuffle.g_word[7]`` that legalization left 66 um from
       its registers gave their clock pins 131 ps of slew at TT (limit
       60 ps), and a last-level buffer spread over 138 um put
       ``u_drain.dw_valid`` 46.9 ps after the registers' mean at FF (port
       skew limit 44.45 ps), both in release 1.0.
     - high
     - Tree buffers more than 40 um from the centre of their loads move
       there, and a register more than 40 um from its leaf gets a leaf of
       its own (specification, Leaves).
     - sign-off clock slew at TT and port skew. Both pass in
       the release run of ``6100a76`` (record ``release_6100a76``),
       with clock slew 37.4 ps and port skew 21.3 ps at SS, 16.6 ps at TT
       and 15.2 ps at FF. The run of ``b9fc8db`` (record ``release_1_1``) failed
       port skew at SS with 50.1 ps
   * - C12
     - A memory's leaf buffer placed just past the memory's halo draws its
       current over 4 um of M1 rail: 2.04% of ground drop at
       ``clock_memory_10`` in release 1.0 (limit 2%).
     - medium
     - The buffer sits on the channel's nearest ground strap
       (specification, Leaves).
     - sign-off IR passes in the release run of ``6100a76`` (record
       ``release_6100a76``), VSS 1.43% with its worst point at
       ``clock_memory_10`` and VDD 1.88%, with the same figures as the runs
       of ``b9fc8db``, ``3564782`` and ``6abb23e`` (records ``release_1_1``,
       ``release_3564782`` and ``release_6abb23e``)

   * - C13
     - The clock stage balances the tree on the placement estimate, and the
       routed wires of its long tree nets read up to twice the estimate's
       delay: in release 1.2 the routed leaves arrived -31 to +88 ps from
       the estimate at SS, the registers read 129.9 ps of skew where the
       clock stage had read 65.9 ps, and E3 to E4 reached +46.1 ps.
     - high
     - The ECO sets the clock again on the routed parasitics before any
       repair: each leaf toward its group's median and each tile's lead
       toward its pair's feed registers, by the pads of the clock stage's
       chains (specification, Leaves and Tiles).
     - ``scripts/check_clock_tree.py`` and ``scripts/check_flat_timing.py``
       in the release run of ``87e3a04`` (record ``release_87e3a04``): skew
       57.0 ps at SS passes, E3 to E4 and flat timing pass (at most 28.6 ps,
       tile 2 at FF, whose lead chain the ECO took out whole); open: skew
       49.0 ps at FF (record ``top_eco_late_edge``)

Review of the released ring node
================================

These cases were worked through the RTL and constraints of release 1.3. The
failing cases of rows N6 to N8 are those of the RTL of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A ``START`` taken while ``rst_n`` is low is answered within a few ring
       cycles, because the compute side's acknowledge followed the request
       during the reset. No job starts, and the ring master waits for a
       ``DONE`` that never comes.
     - high
     - The compute side takes a request only once it has seen it low since
       its reset, and reports itself ready through a synchronizer. The node
       raises the request only while the compute side is ready, withdraws it
       unanswered when it stops being ready, and raises it again
       (specification, Crossings and Resets).
     - ring unit bench, ``START`` during a 200-cycle compute reset and
       ``START`` held through a reset; ``+late_ring`` run for a request in
       the power-up state
   * - N2
     - ``job_busy`` falls and ``job_done`` rises at one edge and cross on two
       synchronizers. With ``job_done``'s path 0.8 ns longer, ``STATUS`` read
       ``BUSY`` 0 ``DONE`` 0 at 7 of 100 job ends, the pattern of an aborted
       job.
     - medium
     - The crossing copies hold busy two ``clk`` periods after done rises,
       and the node reads both high as busy (specification, Crossings).
       The one other pair that the node reads together, the start
       acknowledge and the compute side's ready, both fall at a compute
       reset, and either order ends the same way: the response leaves for a
       job that the reset aborts, or the request is withdrawn and raised
       again.
     - ring unit bench, ``STATUS`` across 100 job ends
   * - N3
     - A compute reset cleared the ``STALLS`` snapshot while the node was
       waiting to send it, so the read returned 0, and on silicon the
       capture could mix old and cleared bits.
     - medium
     - The reset clears the snapshot only while no acknowledge is up.
     - ring unit bench, ``STALLS`` across a compute reset
   * - N4
     - Both sign-off modes held ``scan_en`` by case analysis, so its paths to
       every SE pin and clock-gate test enable were timed in no sign-off
       mode, although the integration notes give it a 3 ns budget.
     - medium
     - The shift files time ``scan_en`` from ``clk`` with 3 ns of input
       delay. At the top its pins on the ``ring_clk`` side stay held at 1,
       since sign-off takes a path from ``clk`` into them for a crossing
       (implementation, Top exceptions).
     - sign-off's shift mode at both levels in the release run (record
       ``release_6b7477b``): ``scan_en`` setup +5,960.9 ps at SS and hold
       +18.0 ps at FF in the tile, +5,256.8 ps and +16.6 ps at the top;
       open: the SE pins of the ring's flops and its six clock-gate test
       enables (``signoff/pending``)
   * - N5
     - A ring reset dropped an accepted start request and cleared the
       configuration two ring edges later, while a ``clk`` slower than
       about a third of the ring period could still take the request and
       copy zero fields.
     - medium
     - A ring reset keeps a request that the compute side may still take
       (row N1's change), so the copy never depends on the clock ratio.
     - ring unit bench, ring reset after a ``START`` at ``clk`` 889 ps and
       7.4 ns. The case passes on the release 1.3 RTL too, so it does not
       show the old fault.
   * - N6
     - With ``rst_n`` released before ``ring_clk`` runs, the node keeps its
       power-up state in the first ring edges, before its reset takes hold.
       A state with only ``start_open`` high raised a start request that the
       compute side then took, so a job started with no ``START``.
     - low
     - The node raises a start request only while its held packet is a
       ``START`` to itself (specification, Crossings). A power-up state
       still raises one if the held packet register and its valid bit come
       up as such a ``START``, a pattern of at least 18 flop bits, and this
       is not mended.
     - ring unit bench, ``+late_open`` run (``start_open`` high and the
       request low at power-up, ``ring_clk`` starting 3.5 us after ``rst_n``
       rises): no job, ``STATUS`` 0. The RTL of release 1.4 fails 18 checks
       there. Open: a held ``START`` forced into the power-up state of a
       copy of the bench still starts a job, and no run covers it.
   * - N7
     - ``start_request`` had no reset. In a four-state simulation it stayed
       unknown after both resets, a ``START`` was then never answered, and
       the ring stalled behind it.
     - medium
     - A ring reset clears the start request whenever the compute side does
       not report itself ready (specification, Resets).
     - four-state check with ring traffic after both resets
       (``scripts/check_reset_x.py``): every request answered with known
       data, ``STATUS`` ``BUSY``, one job. On the RTL of release 1.4 the
       ``START`` is never answered and no job starts. The check simulates
       the RTL, not the netlist.
   * - N8
     - With ``clk`` at 7.4 ns and ``ring_clk`` at 5 ns, a ring reset of one
       or two ring cycles right after a ``START`` cleared the pending
       ``START`` while its request stayed up. A ``STATUS`` read as the first
       packet after the reset read ``BUSY`` 0, and the job started
       afterwards.
     - medium
     - A ring reset keeps the ``START`` pending while its request or the
       synchronized acknowledge is up, so ``STATUS`` reads ``BUSY`` from the
       ``START`` on (specification, Resets).
     - ring unit bench, in every run: a ring reset of one or two ring edges
       zero to two ring cycles after a ``START``, ``STATUS`` read first
       after the reset and 20 ring cycles later, both ``BUSY``, one job. At
       ``clk`` 7.4 ns the RTL of release 1.4 fails all six cases, and the
       889 ps runs pass on it.
