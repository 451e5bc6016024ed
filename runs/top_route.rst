===================================
Top to GDS and its first sign-off
===================================

Variant ``base`` of the top was synthesized again from the RTL that takes the
ingest's beat-gate enables from flops, and run through placement, clock tree,
global route, detailed route, fill, final report and GDS, with eight threads
(``NUM_CORES=8``) and the routed tile's views of record ``tile_base``. It is
the first top to reach GDS.

==========================  ============================================
Stage                       Figures
==========================  ============================================
synthesis                   31,086 cells (sign-off counts 31,060)
clock tree                  E3 to E4 -12.5 to +9.6 ps SS, -16.2 to
                            +15.6 ps FF over the twelve tiles, 18 lead
                            buffers; register clock pins 344 to 568 ps
                            at SS (224 ps of skew); 15,088 hold buffers
global route                no overflow, 760 mm; setup -1.7 ps after
                            repair (one endpoint), 1,748 more hold
                            buffers, hold +5.0 ps
detailed route              13,308 violations after the first iteration,
                            1,445 after the second, 0 after the last;
                            71 minutes on eight threads, 679 mm
final report                stopped at ODB-1111: the flow deletes every
                            obstruction before writing the DEF, and the
                            L-shaped die has a system-reserved one;
                            ``flow/wge_top/final.tcl`` now keeps it
==========================  ============================================

Own checks on ``6_final.odb``: scan shift passes on all 17 chains
(``scripts/check_scan.py``), the SLVT share is 3.1% of 53,355 cells
(``scripts/check_vt_share.py``).

Sign-off
========

The whole ``signoff run signoff/wge_top.toml`` on this layout ended SIGNOFF
FAIL after 1,331 s of DRC: 18 checks passed (lock, size, placement,
structure, design, grid, bench, macros, power, constrained, exceptions, sdc,
routing, mutants, goals and more), and these failed:

================  ====================================================
Check             Figure
================  ====================================================
slack             setup -61.6 ps at SS (scan_in[4] into tile 11's scan
                  input, 22 endpoints); hold -13.3 ps at FF (feed 4's
                  op_x[98] into tile 9, 116 endpoints), -10.5 ps at SS
                  and -6.5 ps at TT on scan SI paths
clocks            clock-pin slew 120.4 ps at TT on 53 pins (limit 60),
                  behind the shuffle's word clock gates
electrical        slew to 508.7 ps at SS on 103 pins (limit 320), one
                  output at 93.1 fF (limit 92.16)
ir                9.65% on VDD, 6.32% on VSS (limit 2%)
drc               M6.W.2 241, M7.W.2 109, V6.S.1-2-3 16,000,
                  V8.S.1-2 16,625 markers in the top's grid; the GDS
                  held an older tile (gds/cells)
lvs               the GDS held an older tile (gds/cells)
equiv, rtl        48 tile scan inputs differ from synthesis and RTL
crossings         138 clk/ring_clk crossings without an entry
gatesim           tile assertions fire in seeded runs of both netlists
levels, record    the tile had no passing run; no top row in
                  runs/signoff.csv
================  ====================================================

The items stand in ``signoff/pending`` with their figures. Hold at the top is
not helped by the 224 ps spread of the register tree: with 5% derates
early and late on about 450 ps of insertion at SS, short paths need the
15,088 hold buffers that the clock-tree repair added. The DRC and IR misses
both come from ``flow/wge_top/pdn.tcl`` and need a new floorplan.
