=====================================
Tile synthesis script for 889 ps
=====================================

The first placement of the tile (ABC speed script) missed the clock by 139
ps at global placement, with the worst path from the lane's issue register
through the significand product into the adder (28 levels). ORFS's
``abc_area.script`` maps for delay on this kit, as the sign-off notes on
ASAP7 at this size also report, so the same RTL was run again with
``ABC_AREA = 1`` in variant ``abc_area``.

=====================  ======================  ==============
Figure                 ABC speed (first run)   ``ABC_AREA=1``
=====================  ======================  ==============
cells (synthesis)      15,084                  19,072
area um2 (synthesis)   2,045                   2,357
SLVT share             11.7%                   14.5%
WNS slow, 3_3          -139 ps                 -38 ps
TNS slow, 3_3          -34.8 ns                -3.0 ns
=====================  ======================  ==============

Timing is read at SS with ideal clocks and placement-estimated parasitics,
5% derate and 27 ps setup uncertainty. ``ABC_AREA = 1`` is now set for both
levels in ``flow/common.mk``. It costs 26% more cells and 15% more area, and
the SLVT share stays well under the 35% limit.

Through the clock tree and its repair (SDC read again after the tree, port
budgets from the mean clock arrival), register-to-register setup closes to
-0.4 ps and hold to +9.8 ps. The remaining -18 ps are paths from
``scan_en`` to the clock gates' SE pins, which the flow times because it
leaves ``scan_en`` free. Sign-off held it at 0 in ``func`` and at 1 in
``shift`` at the time, so neither mode timed these paths. Still open: the tree's skew of 121 ps between gated and
free branches spreads the port registers by about 100 ps, against the 30 ps
that sign-off allows on ASAP7.
