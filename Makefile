FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
LANES ?= 4
VARIANT ?= base

# the platform sets its own list, so this one must be given on make's command line
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

WORK = $(CURDIR)/build/flow
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
  FLOW_VARIANT=$(VARIANT) 'DONT_USE_CELLS=$(DONT_USE)'
TILE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/wge_tile/config.mk LANES=$(LANES)
TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/wge_top/config.mk

TILE_RESULTS = $(WORK)/results/asap7/wge_tile/$(VARIANT)
TOP_RESULTS = $(WORK)/results/asap7/wge_top/$(VARIANT)

.PHONY: tile-synth tile-floorplan tile-gp tile-place tile-cts tile-grt tile-route tile-final tile-abstract tile-abstract-placed
tile-synth:
	$(TILE) synth
tile-floorplan:
	$(TILE) floorplan
tile-gp:
	$(TILE) $(TILE_RESULTS)/3_3_place_gp.odb
tile-place:
	$(TILE) place
tile-cts:
	$(TILE) cts
tile-grt:
	$(TILE) grt
tile-route:
	$(TILE) route
tile-final:
	$(TILE) finish

# one session a corner, so that each view keeps its own clock-to-output
tile-abstract: tile-final
	$(TILE) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_slow VIEW_SOURCE=6_final CORNERS=slow
	$(TILE) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_fast VIEW_SOURCE=6_final CORNERS=fast
	$(TILE) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_typical VIEW_SOURCE=6_final CORNERS=typical

# a placed abstract lets the top start before the tile is routed
tile-abstract-placed: tile-place
	$(TILE) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_slow VIEW_SOURCE=3_place CORNERS=slow
	$(TILE) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_fast VIEW_SOURCE=3_place CORNERS=fast
	$(TILE) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_typical VIEW_SOURCE=3_place CORNERS=typical

.PHONY: lanes
lanes:
	for lanes in 3 4 5; do $(MAKE) tile-synth LANES=$$lanes VARIANT=lanes$$lanes || exit 1; done
	@for lanes in 3 4 5; do printf 'LANES %s: ' $$lanes; grep -m1 'cells$$' $(WORK)/reports/asap7/wge_tile/lanes$$lanes/synth_stat.txt; done

.PHONY: top-synth top-floorplan top-gp top-place top-cts top-grt top-route top-final
top-synth:
	$(TOP) synth
top-floorplan:
	$(TOP) floorplan
top-gp:
	$(TOP) $(TOP_RESULTS)/3_3_place_gp.odb
top-place:
	$(TOP) place
top-cts:
	$(TOP) cts
top-grt:
	$(TOP) grt
top-route:
	$(TOP) route
top-final:
	$(TOP) finish

# the routed tile's last setup misses, repaired on sign-off's parasitics in two passes: threshold-voltage
# swaps alone, which keep every wire, then every repair move with the signal nets routed again from their
# guides; each pass's database replaces the fill stage's, and the final reports, GDS and views are made
# from the last
ECO_SPEF = $(CURDIR)/build/eco_spef
ECO_FROM ?= build/signoff/wge_tile
ECO_ARGS = ECO_SPEF_SLOW=build/eco_spef/SS.spef ECO_SPEF_FAST=build/eco_spef/FF.spef
# buffers with more loads than this, such as op_load's, whose 87-load net took 130 ps of wire alone at SS
ECO_SPLIT_FANOUT ?= 40
.PHONY: tile-eco-final
tile-eco-final:
	mkdir -p $(ECO_SPEF)
	cp $(ECO_FROM)/parasitics/SS.spef $(ECO_FROM)/parasitics/FF.spef $(ECO_SPEF)/
	$(MAKE) tile-eco $(ECO_ARGS) ECO_MOVES=vt
	cp $(TILE_RESULTS)/6_1_eco.odb $(TILE_RESULTS)/6_1_fill.odb
	$(TILE) do-6_report
	$(MAKE) tile-eco $(ECO_ARGS) ECO_MOVES=all ECO_REROUTE=all ECO_SPLIT_FANOUT=$(ECO_SPLIT_FANOUT)
	cp $(TILE_RESULTS)/6_1_eco.odb $(TILE_RESULTS)/6_1_fill.odb
	$(TILE) do-6_report do-gds
	$(TILE) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_slow VIEW_SOURCE=6_final CORNERS=slow
	$(TILE) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_fast VIEW_SOURCE=6_final CORNERS=fast
	$(TILE) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_typical VIEW_SOURCE=6_final CORNERS=typical

# the routed top's last misses, repaired on sign-off's parasitics: setup, hold and slew; clock leaves over the
# clock-pin slew limit split behind tree buffers; feed registers on port paths clocked more than 40 ps after
# the mean moved to an earlier leaf; and the memory clock buffer with the worst drop moved off the row end beside its memory.
# Every signal net is routed again from its guides, since rerouting the touched nets alone stopped twice with
# DRT-1231 (runs/top_grid.rst, runs/top_rebuild.rst). The database replaces the fill stage's, and the final
# reports and GDS are made from it
TOP_ECO_FROM ?= build/signoff/wge_top
# useful skew (flow/eco.tcl, ECO_LEAD): the X banks and the lane select registers 100 ps earlier, since the
# gated leaves of u_shuffle that capture their paths arrive 100 to 150 ps before the register tree; the
# clk pins of tiles 7, 8 and 10 30 ps earlier, whose E4 read 41.7 to 46.4 ps after E3 in flat timing
# (runs/top_rebuild.rst). The database writes brackets in names escaped, so the patterns step over them
TOP_ECO_LEAD = ECO_LEAD=g_xbank*u_sram:100 u_shuffle.lane_?_select_e1*:100 g_tile*7*.u_tile:30 g_tile*8*.u_tile:30 g_tile*10*.u_tile:30
TOP_ECO_SPEF = $(CURDIR)/build/eco_spef/top
.PHONY: top-eco-final
top-eco-final:
	mkdir -p $(TOP_ECO_SPEF)
	cp $(TOP_ECO_FROM)/parasitics/SS.spef $(TOP_ECO_FROM)/parasitics/FF.spef $(TOP_ECO_SPEF)/
	$(MAKE) top-eco ECO_SPEF_SLOW=build/eco_spef/top/SS.spef ECO_SPEF_FAST=build/eco_spef/top/FF.spef \
	  ECO_MOVES=all ECO_SETUP_MARGIN=25 ECO_HOLD_MARGIN=15 ECO_REROUTE=all ECO_CLOCK_SLEW_PS=60 \
	  ECO_RECLOCK_PS=40 'ECO_RECLOCK_PATTERN=g_feed*' ECO_SHIFT=clock_memory_10:3:0 '$(TOP_ECO_LEAD)' $(ECO_EXTRA)
	cp $(TOP_RESULTS)/6_1_eco.odb $(TOP_RESULTS)/6_1_fill.odb
	$(TOP) do-6_report do-gds

# a second round on the layout of the first and its sign-off: setup by threshold-voltage swaps on sign-off's
# parasitics first, then slew and hold repair, every net routed again (runs/top_rebuild.rst); twelve threads
TOP_ECO2_FROM ?= build/signoff/wge_top
TOP_ECO2_SPEF = $(CURDIR)/build/eco_spef/top2
.PHONY: top-eco2-final
top-eco2-final:
	mkdir -p $(TOP_ECO2_SPEF)
	cp $(TOP_ECO2_FROM)/parasitics/SS.spef $(TOP_ECO2_FROM)/parasitics/FF.spef $(TOP_ECO2_SPEF)/
	$(MAKE) top-eco NUM_CORES=12 ECO_SPEF_SLOW=build/eco_spef/top2/SS.spef ECO_SPEF_FAST=build/eco_spef/top2/FF.spef \
	  ECO_MOVES=all ECO_VT_FIRST=1 ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=15 ECO_REROUTE=all $(ECO_EXTRA)
	cp $(TOP_RESULTS)/6_1_eco.odb $(TOP_RESULTS)/6_1_fill.odb
	$(TOP) NUM_CORES=12 do-6_report do-gds

# a third round on the layout of the second and its sign-off, whose misses were small: setup by
# threshold-voltage swaps to a 35 ps margin first (flat timing read the feed path into tile 6 31 ps below
# sign-off); tile 7's clock buffer moved 30 um toward its source, whose 83 um input wire left that tile's E4
# 57.5 ps after E3 in flat timing; slew and hold repair, the touched nets routed again globally from the
# routed database's guides (flow/eco.tcl, ECO_REROUTE=touched). The detailed route (flow/eco_route.tcl)
# routes every net again along its guide (ECO3_ROUTE = all): with the touched nets alone (touched) it stopped
# with DRT-1231 on an untouched flop's SE pin (runs/top_rebuild.rst). Four threads for the repair and
# twelve for the route, as the round of record ran
TOP_ECO3_FROM ?= build/signoff/wge_top
TOP_ECO3_SPEF = $(CURDIR)/build/eco_spef/top3
ECO3_ROUTE ?= all
ECO3_THREADS ?= 4
ECO3_ROUTE_THREADS ?= 12
.PHONY: top-eco3 top-eco3-route top-eco3-final
top-eco3:
	mkdir -p $(TOP_ECO3_SPEF)
	cp $(TOP_ECO3_FROM)/parasitics/SS.spef $(TOP_ECO3_FROM)/parasitics/FF.spef $(TOP_ECO3_SPEF)/
	$(MAKE) top-eco NUM_CORES=$(ECO3_THREADS) ECO_LOG=6_1_eco3 \
	  ECO_SPEF_SLOW=build/eco_spef/top3/SS.spef ECO_SPEF_FAST=build/eco_spef/top3/FF.spef \
	  ECO_MOVES=all ECO_VT_FIRST=1 ECO_VT_MARGIN=35 ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=12 ECO_REROUTE=touched \
	  ECO_SHIFT=clock_tile_drive_911687:0:-30 $(ECO_EXTRA)
ECO_ROUTE_LOG ?= 6_1_eco3_route
top-eco3-route:
	$(TOP) NUM_CORES=$(ECO3_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=$(ECO_ROUTE_LOG) \
	  ECO_ROUTE=$(ECO3_ROUTE)
top-eco3-final: top-eco3 top-eco3-route
	cp $(TOP_RESULTS)/6_1_eco.odb $(TOP_RESULTS)/6_1_fill.odb
	$(TOP) NUM_CORES=$(ECO3_ROUTE_THREADS) do-6_report do-gds

# a fourth round on the layout of the third and its sign-off (not in the chain of 'make signoff': its route
# has not finished in a landing yet): hold alone, whose 64 misses are the short
# operand paths from the feed registers of pair 3 into tile 7 (-17.7 ps at FF), with a 12 ps margin, since
# the next misses stood within 2 to 9 ps and every net is routed again. 122 nets of that layout keep guides
# that miss a pin, on which the incremental router's mode stopped (RSZ-0074, EST-0104), so the repair is
# judged on the placement estimate and the touched nets alone get new guides (ECO_REROUTE=guides);
# repair_design is left out, as slew and capacitance pass there (runs/top_rebuild.rst)
TOP_ECO4_FROM ?= build/signoff/wge_top
TOP_ECO4_SPEF = $(CURDIR)/build/eco_spef/top4
.PHONY: top-eco4 top-eco4-final
top-eco4:
	mkdir -p $(TOP_ECO4_SPEF)
	cp $(TOP_ECO4_FROM)/parasitics/SS.spef $(TOP_ECO4_FROM)/parasitics/FF.spef $(TOP_ECO4_SPEF)/
	$(MAKE) top-eco NUM_CORES=$(ECO3_THREADS) ECO_LOG=6_1_eco4 \
	  ECO_SPEF_SLOW=build/eco_spef/top4/SS.spef ECO_SPEF_FAST=build/eco_spef/top4/FF.spef \
	  ECO_MOVES=all ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=12 ECO_REROUTE=guides ECO_SKIP_REPAIR_DESIGN=1 $(ECO_EXTRA)
top-eco4-final: top-eco4
	$(MAKE) top-eco3-route ECO_ROUTE_LOG=6_1_eco4_route
	cp $(TOP_RESULTS)/6_1_eco.odb $(TOP_RESULTS)/6_1_fill.odb
	$(TOP) NUM_CORES=$(ECO3_ROUTE_THREADS) do-6_report do-gds

.PHONY: tile-eco top-eco
ECO_LOG ?= 6_1_eco
tile-eco:
	$(TILE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_1_eco \
	  ECO_SPEF_SLOW=$(CURDIR)/$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(CURDIR)/$(ECO_SPEF_FAST)
top-eco:
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(ECO_LOG) \
	  ECO_SPEF_SLOW=$(CURDIR)/$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(CURDIR)/$(ECO_SPEF_FAST)

.PHONY: check-floorplan-tile check-floorplan-top
check-floorplan-tile:
	$(TILE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb
check-floorplan-top:
	$(TOP) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(TOP_RESULTS)/3_place.odb

.PHONY: early-tile early-top
early-tile:
	signoff run signoff/wge_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb
early-top:
	signoff run signoff/wge_top.toml --early $(TOP_RESULTS)/3_place.odb

# landing checks, as CI runs them
.PHONY: ci
ci:
	sh scripts/ci.sh

# both levels to GDS, the sign-off command on each, then the project's own checks;
# takes hours, so it runs outside CI. The tile's base layout passes its sign-off (runs/tile_rebuild.rst),
# and an ECO of the tile changes its abstract, which the top must then be built on again, so the tile's
# ECO (make tile-eco-final) is left to a tile whose base layout misses
.PHONY: signoff
signoff:
	$(MAKE) tile-abstract
	-signoff run signoff/wge_tile.toml
	$(MAKE) top-final
	-signoff run signoff/wge_top.toml
	$(MAKE) top-eco-final
	-signoff run signoff/wge_top.toml
	$(MAKE) top-eco2-final
	-signoff run signoff/wge_top.toml
	$(MAKE) top-eco3-final
	-signoff run signoff/wge_top.toml
	python3 scripts/check_latency.py
	python3 scripts/check_reset_x.py
	python3 scripts/check_scan.py wge_tile --odb $(TILE_RESULTS)/6_final.odb
	python3 scripts/check_scan.py wge_top --odb $(TOP_RESULTS)/6_final.odb --tile-odb $(TILE_RESULTS)/6_final.odb
	python3 scripts/check_vt_share.py $(TILE_RESULTS)/6_final.odb
	python3 scripts/check_vt_share.py $(TOP_RESULTS)/6_final.odb
	python3 scripts/check_flat_timing.py
	python3 scripts/check_ir_sum.py

# views for the cluster integrator: GDS, LEF, Liberty, netlist, SPEF and SDC of each level
HANDOFF = $(CURDIR)/build/handoff
.PHONY: handoff
handoff: tile-abstract top-final
	mkdir -p $(HANDOFF)/wge_tile $(HANDOFF)/wge_top
	cp $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/wge_tile.lef $(TILE_RESULTS)/wge_tile_*.lib \
	  $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final.sdc $(HANDOFF)/wge_tile/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef \
	  $(TOP_RESULTS)/6_final.sdc $(HANDOFF)/wge_top/
