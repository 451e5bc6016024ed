====
Runs
====

Each row is one run of one level, with its figures at the last stage it
reached. Timing is setup at SS and hold at FF, with 5% OCV. Before routing it
is the flow's own reading (placement or global-route parasitics); after
routing it is sign-off's, from extracted parasitics. Overflow is the global
router's total, DRC the markers that sign-off judges, and cell area the
standard cells without macros. A dash means the figure does not exist at
that stage. The record named in the last column gives the cause and the fix.

=====  ===============  =======================  ========  ========  =========  ========  ======  ==========  ===================
Level  Variant          Stage reached            WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC     Area (um2)  Record
=====  ===============  =======================  ========  ========  =========  ========  ======  ==========  ===================
tile   lanes3           synthesis                --        --        --         --        --      1,599       ``tile_lanes``
tile   lanes4           synthesis                --        --        --         --        --      2,078       ``tile_lanes``
tile   lanes5           synthesis                --        --        --         --        --      2,549       ``tile_lanes``
tile   base (first)     global placement         -139      -34.8     --         --        --      2,045       ``tile_abc_area``
tile   abc_area         global placement         -38       -3.0      --         --        --      2,357       ``tile_abc_area``
tile   rerun            clock tree               +1.05     0         +9.9       --        --      2,334       ``tile_scan_order``
tile   base             GDS, sign-off            -39.0     -0.725    +6.6       0         0       2,874.5     ``tile_base``
tile   route2           GDS, sign-off (part)     -39.8     -0.564    --         0         --      --          ``tile_base``
tile   base (ECO)       ECO estimate, stopped    +0.19     --        +10.0      --        --      --          ``tile_eco``
tile   eco1             GDS, sign-off            -37.6     -0.738    +7.0       0         --      2,874.7     ``tile_eco``
tile   base (ECO 2)     GDS, sign-off PASS       +6.2      0         +6.8       0         0       2,875.1     ``tile_eco``
top    base (first)     detailed placement       -145.9    -5.98     -12        --        --      5,620       ``top_first_place``
top    base (first)     global route, failed     --        --        --         GRT-0229  --      --          ``top_grt_0229``
top    base (3rd tree)  clock tree               -96.8     --        -11.9      --        --      --          ``top_clock``
top    base             clock tree               -52.0     -0.064    +5.0       --        --      --          ``top_clock``
top    base             global route             -22.9     -0.023    +5.0       0         --      --          ``top_base``
top    base             detailed route, stopped  --        --        --         0         --      --          ``top_base``
top    base (2nd)       global route             -1.7      -0.002    +5.0       0         --      --          ``top_route``
top    base (2nd)       GDS, sign-off            -63.2     -0.234    -12.5      0         32,975  7,005.7     ``top_route``
tile   base (rebuild)   GDS, sign-off            -13.8     -0.178    +2.7       0         0       2,866.8     ``tile_rebuild``
tile   base (ECO 3)     GDS, sign-off PASS       +8.7      0         +3.6       0         0       2,921.1     ``tile_rebuild``
top    grid             GDS, sign-off            -62.8     -0.234    -11.2      0         0       7,188.3     ``top_grid``
top    grid (ECO)       ECO route, stopped       +10.8     --        +5.0       --        --      --          ``top_grid``
top    grid (ECO 2)     ECO route, stopped       +10.8     --        +5.0       --        --      --          ``top_grid``
top    probe            placement (no route)     --        --        --         --        --      --          ``top_probe``
tile   rebuild 2        GDS, sign-off PASS       +1.5      0         +6.2       0         0       2,846.5     ``tile_rebuild``
tile   base (ECO 4)     GDS, sign-off PASS       +2.0      0         +6.8       0         0       2,904.3     ``tile_rebuild``
top    rebuild          global route             -10.6     -0.018    +5.0       0         --      --          ``top_rebuild``
top    rebuild          GDS, sign-off            -53.8     -1.352    -12.4      0         0       7,047.0     ``top_rebuild``
top    rebuild (ECO)    ECO route, stopped       +10.4     --        +5.0       --        --      --          ``top_rebuild``
top    rebuild (ECO 2)  GDS, sign-off (part)     -201.5    -1.779    -9.9       0         --      7,078.6     ``top_rebuild``
top    rebuild (ECO 3)  GDS, sign-off, 5,259     -34.8     -0.345    -14.2      --        0       7,439.8     ``top_rebuild``
                        nets open
top    rebuild (ECO 4)  GDS, sign-off OPEN       -1.7      -0.002    -20.9      0         0       7,492.2     ``top_rebuild``
top    rebuild (ECO 5)  ECO route, stopped       +9.9      --        -36.9      --        --      --          ``top_rebuild``
top    rebuild (ECO 6)  GDS, sign-off OPEN       +24.8     0         -17.7      --        0       7,521.1     ``top_rebuild``
top    tree probes      clock tree               --        --        --         --        --      --          ``top_clock_tree``
top    base (new tree)  global route             +0.1      0         +10.0      0         --      --          ``top_clock_tree``
top    base (new tree)  GDS, sign-off FAIL       -39.0     -0.402    -22.1      0         0       6,540.8     ``top_clock_tree``
tile   release          GDS, sign-off PASS       +1.5      0         +6.2       0         0       2,846.5     ``release_1_0``
top    release          global route             +0.1      0         +10.0      0         --      --          ``release_1_0``
top    release (ECO)    GDS, sign-off FAIL       -30.6     -0.058    +7.1       0         0       6,673.4     ``release_1_0``
top    leaf balance     global route             +0.4      0         +10.0      0         --      --          ``top_leaf_balance``
top    leaf order       global route             +0.4      0         +10.0      0         --      --          ``top_leaf_balance``
top    closure          global route             +0.4      0         +10.0      0         --      --          ``top_closure``
top    closure          GDS, sign-off (part)     -14.5     -0.031    -17.7      0         --      --          ``top_closure``
top    closure (ECO)    GDS, sign-off OPEN       +5.1      0         -14.1      0         0       7,076.0     ``top_closure``
tile   run b9fc8db      GDS, sign-off PASS       +1.5      0         +6.2       0         0       2,846.5     ``release_1_1``
top    run b9fc8db      GDS, sign-off FAIL       +19.3     0         -1.2       0         0       7,228.0     ``release_1_1``
top    ECO trial 1      GDS, sign-off (part)     +6.8      0         +2.7       0         --      --          ``top_eco_rerun``
top    ECO rerun        GDS, sign-off PASS       +9.0      0         +2.9       0         0       7,267.3     ``top_eco_rerun``
top    no GRT hold      ECO repair, no route     +18.3     --        +12.0      --        --      --          ``top_grt_hold``
tile   release 1.1      GDS, sign-off PASS       +1.5      0         +6.2       0         0       2,846.5     ``release_3564782``
top    release 1.1      GDS, sign-off PASS       +9.0      0         +2.9       0         0       7,267.3     ``release_3564782``
tile   release 1.2      GDS, sign-off PASS       +1.5      0         +6.2       0         0       2,846.5     ``release_6abb23e``
top    release 1.2      GDS, sign-off PASS       +3.7      0         +0.6       0         0       7,226.6     ``release_6abb23e``
top    ECO clock (dry)  ECO repair, no route     +16.1     --        +12.0      --        --      --          ``top_tile_lead``
tile   release 1.3      GDS, sign-off PASS       +1.5      0         +6.2       0         0       2,846.5     ``release_6100a76``
top    release 1.3      GDS, sign-off PASS       +11.5     0         +5.7       0         0       7,137.2     ``release_6100a76``
tile   release 1.4      GDS, sign-off PASS       +1.5      0         +6.2       0         0       2,846.5     ``release_6b7477b``
top    release 1.4      GDS, sign-off FAIL       +4.8      0         -0.6       0         1       7,284.1     ``release_6b7477b``
top    release 1.4      GDS, sign-off FAIL       +4.8      0         -0.6       0         0       7,284.1     ``release_6b7477b``
       (closing stage)
tile   release 1.5      GDS, sign-off PASS       +1.5      0         +6.2       0         0       2,846.5     ``release_3e33c2c``
       (layout of 1.4)
top    release 1.5      GDS, sign-off FAIL       +3.8      0         +9.2       0         0       7,140.6     ``release_3e33c2c``
       (first run)
top    release 1.5      GDS, sign-off PASS       +3.8      0         +9.2       0         0       7,140.6     ``release_3e33c2c``
top    late edge (ECO   GDS, sign-off (part)     +4.7      0         +8.0       0         --      --          ``top_eco_late_edge``
       on 1.5's flow)
tile   release 1.6      GDS, sign-off PASS       +1.5      0         +6.2       0         0       2,846.5     ``release_87e3a04``
top    release 1.6      GDS, sign-off PASS       +4.7      0         +8.0       0         0       7,140.6     ``release_87e3a04``
=====  ===============  =======================  ========  ========  =========  ========  ======  ==========  ===================

The stopped detailed route of the top left 13,629 router violations after
its first iteration. The DRC count of the second top run is the markers of
four rules of its power grid. Area after routing is sign-off's cell area without
macros, and before it the synthesized or placed area given in the record.
