TOP_BACKEND_CORES ?= 12
TOP_TILE_GDS ?= $(PROJECT_DIR)/build/mlsd_tile/results/asap7/mlsd_tile/base/6_final.gds

# The tree builder grouped the 16 tiles' clock pins four to a leaf buffer, up
# to 127 um from each, and flat timing read 143 to 230 ps of clock slew at the
# tiles' clock gates at SS (49 ps with the tile's sign-off driver); on this
# pass's placement the estimate at the tiles' clock pins was 177 to 260 ps.
# Two tiles to a leaf brought it to 70 ps. One to a leaf stops the tree builder
# (no cluster found, then a crash), and a diameter of 20 um left six clusters.
# CTS_ARGS replaces the flow's arguments, so the stock ones stand in it too.
TOP_CTS_ARGS := -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} -macro_clustering_size 2
TOP_BACKEND_SETTINGS := \
	CTS_BUF_LIST='BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL' \
	CTS_ARGS='$(TOP_CTS_ARGS)' \
	SKIP_CTS_REPAIR_TIMING=1 HOLD_SLACK_MARGIN=20 SETUP_SLACK_MARGIN=40 SLEW_MARGIN=20 CAP_MARGIN=20 \
	TOP_FLOW_SDC=$(PROJECT_DIR)/constraints/ascoli_mlsd_flow.sdc \
	POST_CTS_TCL=$(PROJECT_DIR)/flow/ascoli_mlsd/backend_post_cts.tcl \
	POST_GLOBAL_ROUTE_TCL=$(PROJECT_DIR)/flow/ascoli_mlsd/backend_post_global_route.tcl \
	POST_FINAL_REPORT_TCL=$(PROJECT_DIR)/flow/ascoli_mlsd/backend_post_final_report.tcl \
	ADDITIONAL_GDS=$(TOP_TILE_GDS)

TOP_BACKEND_ORFS = $(TOP_ORFS) NUM_CORES=$(TOP_BACKEND_CORES) DONT_USE_CELLS='$(TOP_DONT_USE_LAYOUT)' $(TOP_BACKEND_SETTINGS)

TOP_BACKEND_REPORT := flow/ascoli_mlsd/backend_report.tcl flow/common/report_placed.tcl
TOP_CTS := flow/ascoli_mlsd/backend_post_cts.tcl flow/ascoli_mlsd/clock_balance.tcl $(TOP_BACKEND_REPORT)
TOP_ROUTE := flow/ascoli_mlsd/backend_post_global_route.tcl
TOP_FINAL := flow/ascoli_mlsd/backend_post_final_report.tcl $(TOP_TILE_GDS) $(DEF_PATCHES)

.PHONY: top-cts top-grt top-route top-final top-eco

# The tree stage hashes the placed database itself, so that a variant may start
# from a placement copied in from another one (TOP_COPIED_PLACEMENT=1); otherwise
# it brings the placement up to date first.
TOP_COPIED_PLACEMENT ?= 0
top-cts:
	@if [ "$(TOP_COPIED_PLACEMENT)" = 1 ]; then test -f $(TOP_RESULTS)/3_place.odb; \
	else $(MAKE) --no-print-directory top-place; fi
	$(call top_staged,cts,$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_TILE_LIBS) $(TOP_CTS),$(TOP_DONT_USE_LAYOUT) $(subst ',,$(TOP_BACKEND_SETTINGS)),\
		$(TOP_BACKEND_ORFS) do-cts)

# global route alone, to judge a placement or a tree before detailed routing
top-grt: top-cts
	$(TOP_BACKEND_ORFS) do-5_1_grt

top-route: top-cts
	$(call top_staged,route,$(TOP_STAMPS)/cts $(TOP_ROUTE),$(TOP_DONT_USE_LAYOUT) $(subst ',,$(TOP_BACKEND_SETTINGS)),\
		$(TOP_BACKEND_ORFS) do-route)

top-final: top-route
	$(call top_staged,final,$(TOP_STAMPS)/route $(TOP_FINAL),$(TOP_DONT_USE_LAYOUT) $(subst ',,$(TOP_BACKEND_SETTINGS)),\
		( $(TOP_BACKEND_ORFS) do-finish && python3 $(DEF_PATCHES) $(TOP_RESULTS)/6_final.def && $(TOP_BACKEND_ORFS) do-gds ))

# timing repair on the routed top, in a variant of its own that starts from a copy
TOP_ECO_VARIANT := $(TOP_VARIANT)_eco
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/ascoli_mlsd/$(TOP_ECO_VARIANT)
TOP_ECO_ORFS = $(TOP_BACKEND_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT)
# Timing is repaired on the flow's extraction by Vt swaps alone, which keep
# every wire, so nothing is routed again (ECO_BUFFERS=0): the third pass's ECO
# added 306 hold buffers, and its router stuck at 94 violations and ran out of
# memory. Setup: paths within 25 ps go one flavor faster, since flat timing
# read the top's paths into the tiles 12 ps worse than the top's own view
# (-12.6 against -0.6 ps); a cell stays if its hold slack at FF is under 10 ps.
# Hold: paths within 15 ps at FF go one flavor slower, where the cell keeps
# 35 ps of setup: the fourth pass repaired to 10 ps and flat timing read a
# tile's scan input 10 ps worse than the top's view (-0.2 against +9.8 ps).
# Slew: the driver of a pin within 5% of its limit at SS goes one flavor
# faster first (the fourth pass signed off two pins at 330 and 324 ps, limit 320).
# AXI root: the tree stage aimed its SLVT chain (clock_balance.tcl); after the
# swaps the ECO measures the AXI flops' mean arrival against the core flops'
# at SS, TT and FF and stops beyond ECO_AXI_BOUND ps (axi_offset.tcl).
TOP_ECO_MARGINS ?= ECO_SETUP_MARGIN=25 ECO_HOLD_MARGIN=15 ECO_VT_HOLD_GUARD=10 ECO_VT_SETUP_GUARD=10 \
	ECO_VT_SLVT=1 ECO_BUFFERS=0 ECO_SLEW_MARGIN=0 ECO_SLEW_SWAP_MARGIN=5 ECO_SETUP_SEQUENCE=vt_extracted
ECO_AXI_BOUND ?= 10
TOP_ECO := flow/common/eco_def.tcl flow/common/eco.tcl flow/common/slew_report.tcl flow/common/timing_queries.tcl \
	flow/ascoli_mlsd/axi_offset.tcl $(DEF_PATCHES)

# the AXI offset at three corners: $(1) database, $(2) SDC, $(3) extraction, $(4) tile views, $(5) log
define axi_offset
	{ AXI_DB=$(1) AXI_SDC=$(2) AXI_SPEF=$(3) AXI_BOUND=$(ECO_AXI_BOUND) AXI_LAYER_RC=$(PROJECT_DIR)/flow/ascoli_mlsd/layer_rc.tcl \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	AXI_SLOW_LIBS='$(call TILE_LIBS,SLOW) $(4)/mlsd_tile_slow.lib' AXI_TYPICAL_LIBS='$(call TILE_LIBS,TC_NLDM) $(4)/mlsd_tile_typical.lib' \
	AXI_FAST_LIBS='$(call TILE_LIBS,FAST) $(4)/mlsd_tile_fast.lib' \
		openroad -no_init -no_splash -threads $(TOP_BACKEND_CORES) -exit flow/ascoli_mlsd/axi_offset.tcl > $(5) 2>&1 \
		|| { grep -E '^axi_offset|ERROR|^Error' $(5); false; }; } && grep '^axi_offset' $(5)
endef

top-eco: top-final
	$(call top_staged,eco,$(TOP_STAMPS)/final $(TOP_ECO),$(TOP_ECO_MARGINS) ECO_AXI_BOUND=$(ECO_AXI_BOUND),\
		( rm -rf $(TOP_ECO_RESULTS) && mkdir -p $(TOP_ECO_RESULTS) && cp $(TOP_RESULTS)/* $(TOP_ECO_RESULTS)/ && \
		  rm -f $(TOP_ECO_RESULTS)/6_* && \
		  $(TOP_ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco_def.tcl RUN_LOG_NAME_STEM=5_4_eco_def && \
		  $(TOP_ECO_ORFS) $(TOP_ECO_MARGINS) ECO_SPEF=$(TOP_RESULTS)/6_final.spef \
			run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_5_eco && \
		  $(call axi_offset,$(TOP_ECO_RESULTS)/5_route.odb,$(TOP_ECO_RESULTS)/5_route.sdc,$(TOP_RESULTS)/6_final.spef,$(TOP_TILE_VIEWS),\
			$(TOP_WORK)/logs/asap7/ascoli_mlsd/$(TOP_ECO_VARIANT)/5_6_axi_offset.log) && \
		  $(TOP_ECO_ORFS) do-finish && python3 $(DEF_PATCHES) $(TOP_ECO_RESULTS)/6_final.def && $(TOP_ECO_ORFS) do-gds ))
