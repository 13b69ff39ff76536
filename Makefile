.DEFAULT_GOAL := signoff

PROJECT_DIR := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
TILE_VARIANT ?= base

export PROJECT_DIR FLOW_HOME

TILE_WORK    := $(PROJECT_DIR)/build/mlsd_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/mlsd_tile/$(TILE_VARIANT)
TILE_LOGS    := $(TILE_WORK)/logs/asap7/mlsd_tile/$(TILE_VARIANT)
TILE_STAMPS  := $(TILE_WORK)/stamps/$(TILE_VARIANT)
TILE_VIEWS   := $(TILE_WORK)/views

# the platform rewrites DONT_USE_CELLS, so the lists go on the command line
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
DONT_USE_SYNTH  := $(DONT_USE_COMMON) SDF* *_ASAP7_75t_L *_ASAP7_75t_SL
DONT_USE_LAYOUT := $(DONT_USE_COMMON) SDFL*

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/mlsd_tile/config.mk \
	WORK_HOME=$(TILE_WORK) FLOW_VARIANT=$(TILE_VARIANT) NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
	$(TILE_SETTINGS)

TILE_SETTINGS ?=

# content stamps
# A stage reruns when the hash of its inputs, the stage before it included,
# differs from the hash recorded when it last passed.
define staged
	@mkdir -p $(TILE_STAMPS)
	@hash=$$( (cat $(2); echo '$(3) $(TILE_SETTINGS)') | sha256sum | cut -c1-64); \
	if [ -f $(TILE_STAMPS)/$(1) ] && [ "$$(cat $(TILE_STAMPS)/$(1))" = "$$hash" ]; then \
		echo "mlsd_tile $(1): up to date"; \
	else \
		rm -f $(TILE_STAMPS)/$(1); \
		$(4) && echo $$hash > $(TILE_STAMPS)/$(1); \
	fi
endef

TILE_RTL := rtl/mlsd_defs.vh rtl/clock_gate.v rtl/mlsd_delay_line.v rtl/mlsd_branch_metrics.v \
	rtl/mlsd_acs.v rtl/mlsd_survivors.v rtl/mlsd_final_select.v rtl/mlsd_tile.v
TILE_CONFIG := flow/mlsd_tile/config.mk flow/common/wire_rc.tcl
TILE_SDC := constraints/mlsd_tile_flow.sdc constraints/mlsd_tile_clock.sdc constraints/mlsd_tile_ports.sdc
TILE_FLOORPLAN := flow/mlsd_tile/floorplan.tcl flow/mlsd_tile/pins.tcl flow/mlsd_tile/post_floorplan.tcl \
	flow/mlsd_tile/pdn.tcl flow/mlsd_tile/post_pdn.tcl signoff/mlsd_tile.power.toml flow/common/scan_swap.tcl
TILE_GLOBAL_PLACE := flow/mlsd_tile/post_global_place.tcl flow/common/scan_stitch.tcl
TILE_PLACE := flow/mlsd_tile/post_detail_place.tcl flow/common/report_placed.tcl
TILE_CTS := flow/mlsd_tile/post_cts.tcl
TILE_VIEW_SCRIPTS := flow/mlsd_tile/views.tcl flow/mlsd_tile/views_sdc.tcl flow/mlsd_tile/liberty_limits.tcl

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-cts tile-route tile-final tile-views \
	ci ci-tile-place check-floorplan check-floorplan-bad tile-clean

tile-synth:
	$(call staged,synth,$(TILE_RTL) $(TILE_CONFIG),$(DONT_USE_SYNTH),\
		$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE_SYNTH)' do-yosys-canonicalize do-yosys)

tile-floorplan: tile-synth
	$(call staged,floorplan,$(TILE_STAMPS)/synth $(TILE_SDC) $(TILE_FLOORPLAN),$(DONT_USE_LAYOUT),\
		$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' do-1_synth do-floorplan)

tile-global-place: tile-floorplan
	$(call staged,global_place,$(TILE_STAMPS)/floorplan $(TILE_GLOBAL_PLACE),$(DONT_USE_LAYOUT),\
		$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

tile-place: tile-global-place
	$(call staged,place,$(TILE_STAMPS)/global_place $(TILE_PLACE),$(DONT_USE_LAYOUT),\
		$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

tile-cts: tile-place
	$(call staged,cts,$(TILE_STAMPS)/place $(TILE_CTS),$(DONT_USE_LAYOUT),\
		$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' do-cts)

tile-route: tile-cts
	$(call staged,route,$(TILE_STAMPS)/cts,$(DONT_USE_LAYOUT),\
		$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' do-route)

# The router writes some patches twice into a net's wire, so the final DEF
# loses the repeats before the GDS is streamed from it.
DEF_PATCHES := flow/common/def_patches.py

tile-final: tile-route
	$(call staged,final,$(TILE_STAMPS)/route $(DEF_PATCHES),$(DONT_USE_LAYOUT),\
		( $(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' do-finish && \
		  python3 $(DEF_PATCHES) $(TILE_RESULTS)/6_final.def && \
		  $(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' do-gds ))

TILE_LIBS = $(shell $(TILE_ORFS) -s print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

# views for the top, one corner to a session
# mlsd_tile_pins.lef is the abstract without its obstructions, which grow with
# routing: the top's synthesis and floorplan, which read only the outline and
# the pins, hash it, so that views from a later tile stage leave them current.
TILE_VIEW_STAGE ?= 6_final
TILE_VIEW_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TILE_DB=$(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb TILE_VIEWS=$(TILE_VIEWS) \
	openroad -no_init -threads $(NUM_CORES) -exit -no_splash flow/mlsd_tile/views.tcl

tile-views:
	@mkdir -p $(TILE_VIEWS)
	$(call staged,views,$(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb $(TILE_SDC) $(TILE_VIEW_SCRIPTS),$(TILE_VIEW_STAGE) slow fast typical,\
		( $(TILE_VIEW_RUN) -log $(TILE_VIEWS)/lef.log && \
		  sed '/^ *OBS *$$/,/^ *END *$$/d' $(TILE_VIEWS)/mlsd_tile.lef > $(TILE_VIEWS)/mlsd_tile_pins.lef && \
		  TILE_CORNER=slow TILE_LIBS='$(call TILE_LIBS,SLOW)' $(TILE_VIEW_RUN) -log $(TILE_VIEWS)/slow.log && \
		  TILE_CORNER=fast TILE_LIBS='$(call TILE_LIBS,FAST)' $(TILE_VIEW_RUN) -log $(TILE_VIEWS)/fast.log && \
		  TILE_CORNER=typical TILE_LIBS='$(call TILE_LIBS,TC_NLDM)' $(TILE_VIEW_RUN) -log $(TILE_VIEWS)/typical.log ))

# checks
TILE_CHECK_SETTINGS ?= flow/mlsd_tile/config.mk
TILE_CHECK_DB ?= $(TILE_RESULTS)/3_3_place_gp.odb

check-floorplan:
	TILE_DB=$(TILE_CHECK_DB) TILE_SETTINGS_FILE=$(TILE_CHECK_SETTINGS) \
		openroad -no_init -threads $(NUM_CORES) -exit -no_splash scripts/check_floorplan.tcl

check-floorplan-bad:
	@$(MAKE) --no-print-directory check-floorplan TILE_CHECK_SETTINGS=tests/cases/floorplan_bad_settings.mk \
		> $(TILE_WORK)/check_floorplan_bad.log 2>&1; status=$$?; cat $(TILE_WORK)/check_floorplan_bad.log; \
	if [ $$status -eq 0 ]; then echo "check_floorplan passed a bad settings file"; exit 1; fi; \
	grep -q "FAIL MAX_ROUTING_LAYER is M7" $(TILE_WORK)/check_floorplan_bad.log && \
	grep -q "FAIL utilization target in the settings is 70.0%" $(TILE_WORK)/check_floorplan_bad.log && \
	echo "check_floorplan failed on tests/cases/floorplan_bad_settings.mk, as it must"

# further checks join ci as prerequisites of their own
ci: ci-tile-place ci-function-tile ci-function-top ci-early-tile ci-early-top

ci-tile-place: tile-global-place
	TILE_DB=$(TILE_RESULTS)/3_3_place_gp.odb TILE_SDC=constraints/mlsd_tile_flow.sdc TILE_LIBS='$(call TILE_LIBS,SLOW)' \
		openroad -no_init -threads $(NUM_CORES) -exit -no_splash flow/mlsd_tile/check_constraints.tcl
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-bad

tile-clean:
	rm -rf $(TILE_WORK)

-include flow/ascoli_mlsd/top.mk
include mk/ci.mk
include mk/signoff.mk
include scripts/checks.mk
include mk/grid.mk
include mk/proofs.mk
include mk/leakage.mk
include mk/handoff.mk
