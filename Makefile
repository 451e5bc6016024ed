FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
LANES ?= 4
VARIANT ?= base

# the platform sets its own list, so this one must be given on make's command line
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

WORK = $(CURDIR)/build/flow
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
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

# the routed top's last misses, repaired by one scripted stage on the routed database and the flow's own
# extraction (6_final.spef, one rules file for both corners, as sign-off extracts): threshold-voltage swaps to
# a 35 ps setup margin first, judged on the extraction; then slew, setup and hold repair with margins of 15
# and 12 ps on the placement estimate, the touched nets' wires taken out and routed again globally
# (flow/eco.tcl, ECO_REROUTE=guides); the detailed route takes every net again along its guide
# (flow/eco_route.tcl, ECO_ROUTE=all), since the touched nets alone stopped with DRT-1231 on an untouched
# flop's SE pin (runs/top_rebuild.rst). The incremental router's mode (ECO_REROUTE=touched) stopped on the
# first build's layout with EST-0104 in repair_design, behind a clock net whose guides miss a pin
# (runs/top_clock_tree.rst). Four threads for the repair and twelve for the route. The stage ends with a
# second pass of flavour swaps on the extraction of its own route (top-eco-touchup, below), then the GDS
# Hold is judged at FF on each signal net's shorter wire, routed or estimated (flow/eco_estimate.tcl and
# flow/spef_min_nets.py; the clock nets as routed): the route of every net again along its guide shortens
# nets that the first route drew with a detour, and in the closure rebuild one such net (21.9 fF, then
# 12.5 fF) took a hold path from +16.8 ps in the repair's view to -14.1 ps. Judged so, the repair put 2,003
# hold buffers where it had put 1,912, three of them on that path (runs/top_closure_eco.rst). A second hold
# pass then judges FF on the routed wires: the shorter wire is not always the faster one, and the run of
# b9fc8db read -1.2 ps at sign-off on a path that the first pass had seen at +12.7 ps. Nets over 280 ps of
# slew on their routed wires get a strong buffer at their driver before repair_design, which judges a net
# on its estimate, and the X and dY beat gates take one more pad buffer each, for port skew at SS. Before
# any repair, the clock is set again on the routed parasitics, since the clock stage balanced it on the
# placement estimate and the routed leaves arrive -31 to +88 ps from it at SS (runs/top_tile_lead.rst): the
# register tree's leaves toward their group's median by the pads in front of each leaf
# (flow/eco_leaf_balance.tcl), whole gate groups toward the median of all leaves, every leaf later than
# the latest padless leaf trimmed back to it, and each tile's lead over its pair's feed registers by the
# pads in front of its driver, the whole chain if need be (flow/eco_tile_lead.tcl)
TOP_ECO_SPEF = $(CURDIR)/build/eco_spef/top
ECO_THREADS ?= 4
ECO_ROUTE_THREADS ?= 12
.PHONY: top-eco-final top-eco-route
top-eco-final:
	mkdir -p $(TOP_ECO_SPEF)
	cp $(TOP_RESULTS)/6_final.spef $(TOP_ECO_SPEF)/SS.spef
	$(TOP) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_estimate.tcl RUN_LOG_NAME_STEM=6_1_eco_estimate \
	  ECO_ESTIMATE_SPEF=$(TOP_ECO_SPEF)/estimate
	python3 flow/spef_min_nets.py $(TOP_ECO_SPEF)/SS.spef $(TOP_ECO_SPEF)/estimate_fast.spef $(TOP_ECO_SPEF)/FF.spef \
	  $(TOP_ECO_SPEF)/estimate_clock_nets.txt
	$(MAKE) top-eco NUM_CORES=$(ECO_THREADS) ECO_LOG=6_1_eco \
	  ECO_SPEF_SLOW=build/eco_spef/top/SS.spef ECO_SPEF_FAST=build/eco_spef/top/FF.spef \
	  ECO_MOVES=all ECO_VT_FIRST=1 ECO_VT_MARGIN=35 ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=12 ECO_REROUTE=guides \
	  ECO_SPEF_FAST_ROUTED=$(TOP_ECO_SPEF)/SS.spef ECO_SLEW_LIMIT_PS=280 \
	  'ECO_CLOCK_PAD=u_ingest.u_x_beat_gate.gate:1 u_ingest.u_dy_beat_gate.gate:1' ECO_LEAF_BALANCE=1 ECO_TILE_LEAD=1 \
	  $(ECO_EXTRA)
	$(MAKE) top-eco-route
	cp $(TOP_RESULTS)/6_1_eco.odb $(TOP_RESULTS)/6_1_fill.odb
	$(TOP) NUM_CORES=$(ECO_ROUTE_THREADS) do-6_report
	$(MAKE) top-eco-touchup
	$(TOP) NUM_CORES=$(ECO_ROUTE_THREADS) do-gds
top-eco-route:
	$(TOP) NUM_CORES=$(ECO_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_1_eco_route ECO_ROUTE=all

# the same stage's second pass, judged on the extraction of its own route: the repair above judges the
# nets it changes on the placement estimate, and the closure rebuild's route read hold -14.1 ps at FF on
# one endpoint and 345.6 ps of slew on six pins that it had passed (runs/top_closure.rst), figures that
# the flow's extraction of the routed database gives to the picosecond, as sign-off does. This pass changes
# threshold-voltage flavours alone (flow/eco_swap.tcl), so every wire stays: slower cells on the data paths
# under the hold margin, faster drivers of the pins over their slew limit. A pass that added buffers and
# routed its 18 nets again in detail (ECO_ROUTE=touched) ran 23 minutes into 1,196 violations and stopped
# on DRT-1231 at an untouched flop (runs/top_closure_eco.rst); routing every net again takes an hour. The
# notch keep-out strips are then taken out of the database, since they only steer the router and sign-off
# judges wires against them (flow/notch_keepout_remove.tcl; the release run of 6b7477b read one marker there)
.PHONY: top-eco-touchup
top-eco-touchup:
	cp $(TOP_RESULTS)/6_final.spef $(TOP_ECO_SPEF)/SS_touchup.spef
	cp $(TOP_RESULTS)/6_final.spef $(TOP_ECO_SPEF)/FF_touchup.spef
	$(TOP) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=6_2_eco_swap \
	  ECO_SPEF_SLOW=$(TOP_ECO_SPEF)/SS_touchup.spef ECO_SPEF_FAST=$(TOP_ECO_SPEF)/FF_touchup.spef
	cp $(TOP_RESULTS)/6_1_eco.odb $(TOP_RESULTS)/6_1_fill.odb
	BLOCK_DIR=$(CURDIR)/flow/wge_top KEEPOUT_ODB=$(TOP_RESULTS)/6_1_fill.odb \
	  openroad -no_splash -exit $(CURDIR)/flow/notch_keepout_remove.tcl > $(TOP_LOGS)/6_2_keepout_remove.log 2>&1 \
	  || { tail -n 5 $(TOP_LOGS)/6_2_keepout_remove.log; exit 1; }
	tail -n 1 $(TOP_LOGS)/6_2_keepout_remove.log
	$(TOP) NUM_CORES=$(ECO_ROUTE_THREADS) do-6_report

# the closing pass after a first sign-off of the top, on the routed database: flavour swaps alone again,
# judged this time on sign-off's own parasitics (one SPEF a corner, min RC at FF) rather than the flow's
# single extraction, for misses of a picosecond or two that the touch-up above does not see; and the notch
# keep-out strips taken out of the database, since they only steer the router and sign-off judges wires
# against them. The release run of 6b7477b read hold -0.6 ps at FF on five endpoints that the touch-up had
# passed, and one M4 spacing marker of dw_data[78] against a strip (runs/release_6b7477b.rst). Then the
# top's sign-off and its own checks run again on the new database. It ran on the release 1.4 build of
# 6b7477b and stays outside make signoff and CI: the touch-up now takes the strips out itself, so on a
# later database the strip removal stops with "no keep-out strip"
SIGNOFF_SPEF = $(CURDIR)/build/signoff/wge_top/parasitics
TOP_LOGS = $(WORK)/logs/asap7/wge_top/$(VARIANT)
.PHONY: top-eco-close top-signoff-close
top-eco-close:
	@test -f $(SIGNOFF_SPEF)/FF.spef || { echo "top-eco-close: no sign-off parasitics in $(SIGNOFF_SPEF)"; exit 1; }
	mkdir -p $(TOP_ECO_SPEF)
	cp $(SIGNOFF_SPEF)/SS.spef $(TOP_ECO_SPEF)/SS_signoff.spef
	cp $(SIGNOFF_SPEF)/FF.spef $(TOP_ECO_SPEF)/FF_signoff.spef
	$(TOP) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=6_3_eco_swap_signoff \
	  ECO_SPEF_SLOW=$(TOP_ECO_SPEF)/SS_signoff.spef ECO_SPEF_FAST=$(TOP_ECO_SPEF)/FF_signoff.spef ECO_SWAP_HOLD_MARGIN=5
	cp $(TOP_RESULTS)/6_1_eco.odb $(TOP_RESULTS)/6_1_fill.odb
	BLOCK_DIR=$(CURDIR)/flow/wge_top KEEPOUT_ODB=$(TOP_RESULTS)/6_1_fill.odb \
	  openroad -no_splash -exit $(CURDIR)/flow/notch_keepout_remove.tcl > $(TOP_LOGS)/6_4_keepout_remove.log 2>&1 \
	  || { tail -n 5 $(TOP_LOGS)/6_4_keepout_remove.log; exit 1; }
	tail -n 1 $(TOP_LOGS)/6_4_keepout_remove.log
	$(TOP) NUM_CORES=$(ECO_ROUTE_THREADS) do-6_report
	$(TOP) NUM_CORES=$(ECO_ROUTE_THREADS) do-gds
top-signoff-close:
	rm -f $(FAILED)
	$(call STAMP,closing ECO start)
	$(MAKE) top-eco-close
	$(call STAMP,closing ECO end)
	signoff run signoff/wge_top.toml -j 14 || echo "signoff run signoff/wge_top.toml -j 14" >> $(FAILED)
	$(call STAMP,top sign-off end)
	python3 scripts/check_scan.py wge_top --odb $(TOP_RESULTS)/6_final.odb --tile-odb $(TILE_RESULTS)/6_final.odb || echo "python3 scripts/check_scan.py wge_top" >> $(FAILED)
	python3 scripts/check_vt_share.py $(TOP_RESULTS)/6_final.odb || echo "python3 scripts/check_vt_share.py $(TOP_RESULTS)/6_final.odb" >> $(FAILED)
	python3 scripts/check_clock_tree.py --odb $(TOP_RESULTS)/6_final.odb \
	  --spef-ss build/signoff/wge_top/parasitics/SS.spef --spef-ff build/signoff/wge_top/parasitics/FF.spef || echo "scripts/check_clock_tree.py" >> $(FAILED)
	python3 scripts/check_flat_timing.py || echo "python3 scripts/check_flat_timing.py" >> $(FAILED)
	python3 scripts/check_ir_sum.py || echo "python3 scripts/check_ir_sum.py" >> $(FAILED)
	$(call STAMP,closing checks end)
	@test ! -s $(FAILED) || { echo "top-signoff-close: failed:"; cat $(FAILED); exit 1; }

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

# both levels to GDS, each with the ECO it needs, the sign-off command on each, then the project's own
# checks; takes hours, so it runs outside CI. The tile's base layout passes its sign-off (runs/tile_rebuild.rst),
# so the tile takes no ECO. Threads are pinned so that every stage repeats exactly: four for the tile,
# twelve for the top's flow (eight until release 1.4, whose build took 5 h 50 min, two hours of it the
# top's detailed route), four and twelve for its ECO, six for the tile's sign-off (which runs beside the
# top's flow) and fourteen for the top's. The simulations and the tile's checks run beside the top's flow;
# flat timing and the IR sum wait for both levels. Every step runs; the ones that fail are listed at the
# end and fail the target. Each stage's start and end go into build/signoff_times.txt
FAILED = $(CURDIR)/build/signoff_failed.txt
TIMES = $(CURDIR)/build/signoff_times.txt
STAMP = echo "$$(date -u '+%F %T') $(1)" >> $(TIMES)
.PHONY: signoff signoff-sim signoff-tile-views signoff-tile-checks signoff-top signoff-joint
signoff:
	mkdir -p build
	rm -f $(FAILED)
	echo "# make signoff at $$(git rev-parse HEAD 2>/dev/null || echo unknown)" > $(TIMES)
	$(call STAMP,signoff start)
	$(MAKE) -j 3 signoff-joint signoff-sim
	$(call STAMP,signoff end)
	@test ! -s $(FAILED) || { echo "signoff: failed:"; cat $(FAILED); exit 1; }
signoff-sim:
	$(call STAMP,simulations start)
	python3 scripts/check_latency.py || echo "python3 scripts/check_latency.py" >> $(FAILED)
	python3 scripts/check_reset_x.py || echo "python3 scripts/check_reset_x.py" >> $(FAILED)
	$(call STAMP,simulations end)
signoff-tile-views:
	$(call STAMP,tile flow start)
	$(MAKE) tile-abstract NUM_CORES=4
	$(call STAMP,tile flow end)
signoff-tile-checks: signoff-tile-views
	$(call STAMP,tile sign-off start)
	signoff run signoff/wge_tile.toml -j 6 || echo "signoff run signoff/wge_tile.toml -j 6" >> $(FAILED)
	$(call STAMP,tile sign-off end)
	python3 scripts/check_scan.py wge_tile --odb $(TILE_RESULTS)/6_final.odb || echo "python3 scripts/check_scan.py wge_tile" >> $(FAILED)
	python3 scripts/check_vt_share.py $(TILE_RESULTS)/6_final.odb || echo "python3 scripts/check_vt_share.py $(TILE_RESULTS)/6_final.odb" >> $(FAILED)
	$(call STAMP,tile checks end)
signoff-top: signoff-tile-views
	$(call STAMP,top flow start)
	$(MAKE) top-final NUM_CORES=12
	$(call STAMP,top flow end)
	$(MAKE) top-eco-final
	$(call STAMP,top ECO end)
	signoff run signoff/wge_top.toml -j 14 || echo "signoff run signoff/wge_top.toml -j 14" >> $(FAILED)
	$(call STAMP,top sign-off end)
	python3 scripts/check_scan.py wge_top --odb $(TOP_RESULTS)/6_final.odb --tile-odb $(TILE_RESULTS)/6_final.odb || echo "python3 scripts/check_scan.py wge_top" >> $(FAILED)
	python3 scripts/check_vt_share.py $(TOP_RESULTS)/6_final.odb || echo "python3 scripts/check_vt_share.py $(TOP_RESULTS)/6_final.odb" >> $(FAILED)
	$(MAKE) check-floorplan-top || echo "$(MAKE) check-floorplan-top" >> $(FAILED)
	python3 scripts/check_clock_tree.py --odb $(TOP_RESULTS)/6_final.odb \
	  --spef-ss build/signoff/wge_top/parasitics/SS.spef --spef-ff build/signoff/wge_top/parasitics/FF.spef || echo "scripts/check_clock_tree.py" >> $(FAILED)
	$(call STAMP,top checks end)
signoff-joint: signoff-tile-checks signoff-top
	python3 scripts/check_flat_timing.py || echo "python3 scripts/check_flat_timing.py" >> $(FAILED)
	python3 scripts/check_ir_sum.py || echo "python3 scripts/check_ir_sum.py" >> $(FAILED)
	$(call STAMP,joint checks end)

.PHONY: check-clock-tree-cts
check-clock-tree-cts:
	python3 scripts/check_clock_tree.py --odb $(TOP_RESULTS)/4_1_cts.odb --estimate --work build/clock_report/cts

include flow/handoff.mk
