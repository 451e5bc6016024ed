# views for the cluster integrator: GDS, LEF, Liberty, netlists, SPEF and SDC of each level, read from the
# routed databases as they stand; nothing here rebuilds the flow. The top is read from VARIANT, the tile from
# TILE_VARIANT, which is also the tile that the top was built on
HANDOFF = $(CURDIR)/build/handoff
TILE_VARIANT ?= base
HANDOFF_TILE = $(TILE) FLOW_VARIANT=$(TILE_VARIANT)
HANDOFF_TOP = $(TOP) TILE_VARIANT=$(TILE_VARIANT)
HANDOFF_TILE_RESULTS = $(WORK)/results/asap7/wge_tile/$(TILE_VARIANT)

# one level: layout, abstract, netlists and extraction in one session; the mode constraints with all three
# corners loaded; then one session for each corner's timing model, since with several corners loaded the
# fast model gets the slow delays
define handoff_level
	@test -f $(2)/6_final.odb || { echo "handoff: no routed database $(2)/6_final.odb"; exit 1; }
	@test -f $(2)/6_final.gds || { echo "handoff: no layout $(2)/6_final.gds"; exit 1; }
	@test -f $(2)/6_final.sdc || { echo "handoff: no final constraints $(2)/6_final.sdc"; exit 1; }
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	$(3) run RUN_SCRIPT=$(CURDIR)/flow/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views \
	  HANDOFF_DIR=$(HANDOFF)/$(1) CORNERS=slow
	for mode in func shift; do \
	  $(3) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
	    HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_MODE=$$mode 'CORNERS=slow fast typical' || exit 1; \
	done
	for corner in slow typical fast; do \
	  $(3) run RUN_SCRIPT=$(CURDIR)/flow/handoff_model.tcl RUN_LOG_NAME_STEM=handoff_model_$$corner \
	    HANDOFF_DIR=$(HANDOFF)/$(1) CORNERS=$$corner || exit 1; \
	done
	tclsh $(CURDIR)/flow/handoff_manifest.tcl $(HANDOFF)/$(1) $(2)/6_final.odb $(CURDIR)
endef

.PHONY: handoff handoff-tile handoff-top handoff-check
handoff: handoff-tile handoff-top

handoff-tile:
	$(call handoff_level,wge_tile,$(HANDOFF_TILE_RESULTS),$(HANDOFF_TILE))

handoff-top:
	$(call handoff_level,wge_top,$(TOP_RESULTS),$(HANDOFF_TOP))

# the top's timing models against its routed database at SS and FF, on the hand-off's own extraction
handoff-check:
	python3 scripts/check_port_model.py --variant $(VARIANT) --tile-variant $(TILE_VARIANT) \
	  --views $(HANDOFF)/wge_top --threads $(NUM_CORES)
