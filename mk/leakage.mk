# leakage recovery on the signed-off routed databases, tile first
# Each level's recovery works in a variant of its own that starts from a copy of
# the closed database, which stays as it was for the [frozen] check. The top's
# recovery, finish and sign-off read the recovered tile's views and GDS.
LEAKAGE_SCRIPTS := flow/common/leakage.tcl flow/common/slew_report.tcl flow/common/timing_queries.tcl $(DEF_PATCHES)

TILE_LEAKAGE_VARIANT := $(TILE_VARIANT)_leakage
TILE_LEAKAGE_RESULTS := $(TILE_WORK)/results/asap7/mlsd_tile/$(TILE_LEAKAGE_VARIANT)
TILE_LEAKAGE_VIEWS := $(TILE_WORK)/views_leakage
TILE_LEAKAGE_ORFS = $(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' FLOW_VARIANT=$(TILE_LEAKAGE_VARIANT)

TOP_LEAKAGE_VARIANT := $(TOP_VARIANT)_leakage
TOP_LEAKAGE_RESULTS := $(TOP_WORK)/results/asap7/ascoli_mlsd/$(TOP_LEAKAGE_VARIANT)
TOP_LEAKAGE_ORFS = $(TOP_BACKEND_ORFS) FLOW_VARIANT=$(TOP_LEAKAGE_VARIANT) TILE_VIEWS=$(TILE_LEAKAGE_VIEWS) \
	ADDITIONAL_GDS=$(TILE_LEAKAGE_RESULTS)/6_final.gds

# Guards in ps at both corners, derived in the specification (Leakage recovery).
# An endpoint already under its guard keeps its own slack. The tile's ports may
# lose at most the top's slack on their paths less the top's setup guard, timed
# with the input transition of the slow view (flow/mlsd_tile/views_sdc.tcl).
TILE_LEAKAGE_GUARDS ?= LEAKAGE_SETUP_GUARD=5 LEAKAGE_HOLD_GUARD=5 LEAKAGE_SLEW_MARGIN=5 \
	LEAKAGE_PORT_SHIFT=14 LEAKAGE_INPUT_TRANSITION=150
TOP_LEAKAGE_GUARDS ?= LEAKAGE_SETUP_GUARD=11 LEAKAGE_HOLD_GUARD=11 LEAKAGE_SLEW_MARGIN=5

.PHONY: tile-leakage tile-leakage-views top-leakage signoff-leakage signoff-tile-leakage signoff-top-leakage

# copy, swap, finish
# $(1) closed results, $(2) recovered results, $(3) ORFS call, $(4) guards
define leakage_recovery
	( rm -rf $(2) && mkdir -p $(2) && \
	  cp $(1)/6_final.odb $(2)/5_route.odb && cp $(1)/6_final.sdc $(2)/5_route.sdc && \
	  $(3) $(4) LEAKAGE_SPEF=$(1)/6_final.spef \
		run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/leakage.tcl RUN_LOG_NAME_STEM=5_4_leakage && \
	  $(3) do-finish && python3 $(DEF_PATCHES) $(2)/6_final.def && $(3) do-gds )
endef

tile-leakage: tile-final
	$(call staged,leakage,$(TILE_STAMPS)/final $(LEAKAGE_SCRIPTS),$(TILE_LEAKAGE_GUARDS),\
		$(call leakage_recovery,$(TILE_RESULTS),$(TILE_LEAKAGE_RESULTS),$(TILE_LEAKAGE_ORFS),$(TILE_LEAKAGE_GUARDS)))

# the recovered tile's views, written as tile-views writes the closed tile's
tile-leakage-views: tile-leakage
	$(MAKE) --no-print-directory tile-views TILE_VARIANT=$(TILE_LEAKAGE_VARIANT) TILE_VIEWS=$(TILE_LEAKAGE_VIEWS)

top-leakage: top-eco tile-leakage-views
	$(call top_staged,leakage,$(TOP_STAMPS)/eco $(TILE_LEAKAGE_VIEWS)/mlsd_tile_slow.lib \
		$(TILE_LEAKAGE_VIEWS)/mlsd_tile_fast.lib $(LEAKAGE_SCRIPTS),$(TOP_LEAKAGE_GUARDS),\
		$(call leakage_recovery,$(TOP_ECO_RESULTS),$(TOP_LEAKAGE_RESULTS),$(TOP_LEAKAGE_ORFS),$(TOP_LEAKAGE_GUARDS)))

# sign-off of each recovered level, after the closed level's own
# The recovered levels are what is released, so their sign-off runs with the
# release bars, under which nothing may stand open in signoff/pending.
LEAKAGE_SIGNOFF_FLAGS ?= --release

signoff-leakage: signoff-tile-leakage signoff-top-leakage

signoff-tile-leakage: signoff-tile tile-leakage-views
	signoff run signoff/mlsd_tile_leakage.toml $(LEAKAGE_SIGNOFF_FLAGS) -j $(SIGNOFF_TILE_CORES) --out build/signoff/mlsd_tile_leakage

signoff-top-leakage: signoff-top signoff-tile-leakage top-leakage
	signoff run signoff/ascoli_mlsd_leakage.toml $(LEAKAGE_SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/ascoli_mlsd_leakage

# the own checks that a Vt swap can move, on the recovered databases
LEAKAGE_CHECK_VARS = CHECK_DIR=build/checks_leakage CHECK_TILE_RESULTS=$(TILE_LEAKAGE_RESULTS) \
	CHECK_TOP_RESULTS=$(TOP_LEAKAGE_RESULTS) CHECK_SIGNOFF_TILE=build/signoff/mlsd_tile_leakage \
	CHECK_SIGNOFF_TOP=build/signoff/ascoli_mlsd_leakage

.PHONY: checks-leakage
checks-leakage:
	$(MAKE) --no-print-directory -k -j3 check-vt check-flat-timing check-clock-tree $(LEAKAGE_CHECK_VARS)

# the hand-off is written from the recovered levels
HANDOFF_LEAKAGE_VARS = HANDOFF_TILE_RESULTS=$(TILE_LEAKAGE_RESULTS) HANDOFF_TILE_VIEWS=$(TILE_LEAKAGE_VIEWS) \
	HANDOFF_TOP_RESULTS=$(TOP_LEAKAGE_RESULTS) HANDOFF_SIGNOFF_TILE=build/signoff/mlsd_tile_leakage \
	HANDOFF_SIGNOFF_TOP=build/signoff/ascoli_mlsd_leakage
