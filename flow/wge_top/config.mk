include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = wge_top
export DESIGN_NICKNAME = wge_top
export BLOCK_DIR = $(PROJECT_DIR)/flow/wge_top

# the hardened tile, from its own run
TILE_VARIANT ?= base
TILE_RESULTS = $(WORK_HOME)/results/asap7/wge_tile/$(TILE_VARIANT)
TILE_REPORTS = $(WORK_HOME)/reports/asap7/wge_tile/$(TILE_VARIANT)
MEMORIES = fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef) $(TILE_RESULTS)/wge_tile.lef
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib) $(TILE_RESULTS)/wge_tile_slow.lib
export ADDITIONAL_SLOW_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib) $(TILE_RESULTS)/wge_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib) $(TILE_RESULTS)/wge_tile_fast.lib
export ADDITIONAL_TYPICAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib) $(TILE_RESULTS)/wge_tile_typical.lib
export ADDITIONAL_GDS = $(TILE_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# synthesis
# the tile is read from its abstract, so its own top module stays out of the top's sources
export VERILOG_FILES ?= $(filter-out %/wge_tile.sv,$(call design_files,wge_top))
export SDC_FILE = $(PROJECT_DIR)/constraints/wge_top_func.sdc
export WGE_SDC = $(SDC_FILE)

# floorplan: an L of three tile blocks and four hub bars
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export FOOTPRINT_TCL = $(BLOCK_DIR)/pins.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MAX_ROUTING_LAYER = M7

# scan: sixteen chains on clk through the tiles' chains, one on ring_clk
export SCAN_CHAINS = clk:scan_in:scan_out ring_clk:scan_ring_in:scan_ring_out
export SCAN_ASYNC_PORTS = rst_n ring_rst_n
export SCAN_BLOCK_REPORT = $(TILE_REPORTS)/scan_chains.rpt
export SCAN_GROUP_BY_GATE = 1

# placement
export PLACE_DENSITY = 0.60

# routed wires read up to 508 ps of slew and 93 fF where the estimates had met 320 ps and 92 fF
export SLEW_MARGIN = 25
export CAP_MARGIN = 15

# clock tree and repair
export TILE_RESULTS_DIR = $(TILE_RESULTS)
export PRE_CTS_TCL = $(BLOCK_DIR)/clock_sinks.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
# leaves padded inside each group and scan flops ordered by leaf (runs/top_leaf_balance.rst)
export CLOCK_LEAF_BALANCE ?= 1
export SCAN_LEAF_ORDER ?= 1
# sign-off read hold 17 ps worse than the flow at a 5 ps margin
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# the global route stage repairs setup alone; hold is left to the clock stage and the ECO
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl

# notch keep-out for the ECO's route; the final report keeps the notch's system obstruction
export ROUTE_KEEPOUT_TCL = $(BLOCK_DIR)/notch_keepout.tcl
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final.tcl
