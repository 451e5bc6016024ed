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

The first whole ``signoff run signoff/wge_top.toml`` on this layout ended
SIGNOFF FAIL after 1,331 s of DRC. Besides the items below, its GDS held the
tile of an ECO attempt that was later dropped (``runs/tile_eco.rst``), so
LVS and DRC failed on ``gds/cells``, and ``levels`` and ``record`` failed
because the tile had no passing run and no top row was recorded. The GDS was
merged again with the signed-off tile, and the second whole run, with
``--record``, ended with 19 checks passed, ``levels`` failing only on its
stale pending row (since removed) and these open:

================  ====================================================
Check             Figure (second run)
================  ====================================================
slack             setup -63.2 ps at SS (scan_in[4] into tile 11's scan
                  input, 22 endpoints, 0.23 ns); hold -12.5 ps at FF
                  (feed 4's op_x[98] into tile 9, 114 endpoints),
                  -10.5 ps at SS and -6.5 ps at TT on scan SI paths
clocks            clock-pin slew 120.4 ps at TT on 53 pins (limit 60),
                  behind the shuffle's word clock gates
electrical        slew to 508.7 ps at SS on 103 pins (limit 320), one
                  output at 93.2 fF (limit 92.16)
ir                9.65% on VDD, 6.34% on VSS (limit 2%)
drc               M6.W.2 241, M7.W.2 109, V6.S.1-2-3 16,000,
                  V8.S.1-2 16,625 markers in the top's grid
equiv, rtl        48 tile scan inputs differ from synthesis and RTL
crossings         138 clk/ring_clk crossings without an entry
gatesim           tile assertions fire in seeded runs of both netlists
================  ====================================================

LVS passes. A third whole run, after the stale row was removed, ended
``SIGNOFF OPEN``: 21 checks passed and the nine above are open, each standing
in ``signoff/pending`` with its figure; runs/signoff.csv holds the second
run's figures. Hold at the top is not
helped by the 224 ps spread of the register tree: with 5% derates early
and late on about 450 ps of insertion at SS, short paths need the 15,088
hold buffers that the clock-tree repair added. The DRC and IR misses both
come from ``flow/wge_top/pdn.tcl`` and need a new floorplan.

Flat timing with all twelve tiles (``runs/top_flat_timing.txt``) fails:
E3 to E4 skew without derates from -64.9 to +78.5 ps at SS, over 30 ps at
seven tiles, where the clock-tree step had estimated -12.5 to +9.6 ps; the
flow balanced each tile's lead on the tile's views and placement parasitics.
