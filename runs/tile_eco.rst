===========================
Tile ECO on sign-off's SPEF
===========================

The whole sign-off run of the tile (record ``tile_base``) left setup at SS
39.0 ps short on 28 endpoints, all behind the one BUFx16f (``place1114``)
that drives ``op_load`` to 87 loads. ``make tile-eco-final`` repairs the
routed tile on sign-off's SS and FF parasitics (``flow/eco.tcl``), then
makes the final report, the GDS and the three timing views again.

Attempts
========

1. Every repair move, hold margin 10 ps, touched nets rerouted (first
   session): 70 hold buffers that sign-off did not need, 573 nets to route;
   stopped in the second router iteration.
2. Setup alone, touched nets rerouted: the estimate read +10.09 ps with
   40 nets to route, but the router stopped with DRT-1231 (no access point
   on the SI pin of ``lane[0].datapath.adder.align_sign``, a flop beside a
   moved cell) after 13 minutes.
3. Threshold-voltage swaps alone (``ECO_MOVES=vt``), which keep every wire:
   88 cells to SLVT, setup -37.5 to -34.9 ps in the estimate. Not enough
   alone; it stays as the first pass.
4. Every move on top of pass 3, all signal wires cleared and routed again
   from their guides (``ECO_REROUTE=all``): the estimate read +10.18 ps
   after 5 up-sizings and 13 pin swaps, the route was clean, but sign-off
   read -37.6 ps on 29 endpoints and 10 slew misses at FF (to 326.6 ps,
   limit 320). The repair had resized the loads of ``op_load``'s net, and a
   net whose pins change is estimated again from placement, which hides its
   routed wire delay (155 ps from the buffer through each AO21). Kept as
   ``runs_saved/tile_eco1`` outside the repository, not used.
5. From the routed tile of ``tile_base`` again: pass 3, then the net of
   ``place1114`` split into four quadrant groups of 21 to 22 loads, each
   behind a BUFx6f at its group's centre (``ECO_SPLIT_DRIVERS``), then every
   move (none was needed: no setup miss in the estimate, +10.18 ps), all
   signal wires routed again from their guides: 0 violations after five
   iterations, 33.5 minutes on four threads, no antenna violation.

Result
======

The whole ``signoff run signoff/wge_tile.toml --record`` on attempt 5 ends
``SIGNOFF PASS``, 26 checks passed:

================  ==========  ==========
Figure            tile_base   ECO
================  ==========  ==========
setup WNS, SS     -39.0 ps    +6.2 ps
hold WNS, FF      +6.6 ps     +6.8 ps
port skew         7.6 ps      7.1 ps
clock skew        17 ps       17.5 ps
IR drop           0.14%       0.14%
cells placed      20,921      20,925
cell area         2,874.5     2,875.1 um2
wire              71.3 mm     71.4 mm
DRC, LVS          clean       clean
================  ==========  ==========
