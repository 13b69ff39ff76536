TOP_VARIANT ?= base
TOP_CORES   ?= 12

TOP_WORK    := $(PROJECT_DIR)/build/ascoli_mlsd
TOP_RESULTS := $(TOP_WORK)/results/asap7/ascoli_mlsd/$(TOP_VARIANT)
TOP_REPORTS := $(TOP_WORK)/reports/asap7/ascoli_mlsd/$(TOP_VARIANT)
TOP_STAMPS  := $(TOP_WORK)/stamps/$(TOP_VARIANT)
TOP_TILE_VIEWS ?= $(PROJECT_DIR)/build/mlsd_tile/views

# the platform rewrites DONT_USE_CELLS, so the lists go on the command line
# Synthesis maps to RVT alone, so that only timing repair brings in the faster flavours.
TOP_DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_R
TOP_DONT_USE_SYNTH  := $(TOP_DONT_USE_COMMON) SDF* *_ASAP7_75t_L *_ASAP7_75t_SL
TOP_DONT_USE_LAYOUT := $(TOP_DONT_USE_COMMON) SDFL*

TOP_SETTINGS ?=

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/ascoli_mlsd/config.mk \
	WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(TOP_CORES) \
	TILE_VIEWS=$(TOP_TILE_VIEWS) \
	OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
	$(TOP_SETTINGS)

# content stamps
# Synthesis reads the tile's views for its pins and outline, so it hashes its
# LEF without obstructions. The floorplan loads the whole LEF into the
# database, obstructions included, so it hashes that: the third pass was
# floorplanned on the abstract of the tile's floorplan stage, and sign-off's
# macros check found its obstructions differ from the routed tile's.
# Placement, which times the tile's paths, and the clock tree, which balances
# against its internal clock path, hash its Liberty.
# A stage reruns when the hash of its inputs, the stage before it included,
# differs from the hash recorded when it last passed. The views' folder is
# hashed relative to the checkout, so that a checkout laid elsewhere over the
# same build reruns nothing.
define top_staged
	@mkdir -p $(TOP_STAMPS)
	@hash=$$( (cat $(2); echo '$(3) $(TOP_TILE_VIEWS:$(PROJECT_DIR)/%=%) $(TOP_SETTINGS)') | sha256sum | cut -c1-64); \
	if [ -f $(TOP_STAMPS)/$(1) ] && [ "$$(cat $(TOP_STAMPS)/$(1))" = "$$hash" ]; then \
		echo "ascoli_mlsd $(1): up to date"; \
	else \
		rm -f $(TOP_STAMPS)/$(1); \
		$(4) && echo $$hash > $(TOP_STAMPS)/$(1); \
	fi
endef

TOP_RTL := rtl/mlsd_defs.vh rtl/core_reset.v rtl/stream_window.v rtl/decode_valid.v rtl/arm_control.v \
	rtl/reference_gen.v rtl/pattern_match.v rtl/trigger_out.v rtl/tap_adapt.v rtl/axil_regs.v rtl/ascoli_mlsd.v
TOP_TILE_LEF := $(TOP_TILE_VIEWS)/mlsd_tile_pins.lef
TOP_TILE_LIBS := $(TOP_TILE_VIEWS)/mlsd_tile_slow.lib $(TOP_TILE_VIEWS)/mlsd_tile_fast.lib
TOP_CONFIG := flow/ascoli_mlsd/config.mk flow/ascoli_mlsd/layer_rc.tcl flow/common/wire_rc.tcl \
	constraints/ascoli_mlsd_flow.sdc constraints/ascoli_mlsd_clocks.sdc constraints/ascoli_mlsd_ports.sdc
TOP_FLOORPLAN := flow/ascoli_mlsd/floorplan.tcl flow/ascoli_mlsd/pins.tcl flow/ascoli_mlsd/post_floorplan.tcl \
	flow/ascoli_mlsd/pdn.tcl flow/common/scan_swap.tcl flow/common/netlist.tcl
TOP_GLOBAL_PLACE := flow/ascoli_mlsd/post_global_place.tcl flow/ascoli_mlsd/scan_chains.tcl
TOP_PLACE := flow/ascoli_mlsd/post_detail_place.tcl

.PHONY: top-synth top-floorplan top-global-place top-place top-image top-final-image top-clean

top-synth:
	$(call top_staged,synth,$(TOP_RTL) $(TOP_CONFIG) $(TOP_TILE_LEF),$(TOP_DONT_USE_SYNTH),\
		$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE_SYNTH)' do-yosys-canonicalize do-yosys)

top-floorplan: top-synth
	$(call top_staged,floorplan,$(TOP_STAMPS)/synth $(TOP_TILE_VIEWS)/mlsd_tile.lef $(TOP_FLOORPLAN),$(TOP_DONT_USE_LAYOUT),\
		$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE_LAYOUT)' do-1_synth do-floorplan)

top-global-place: top-floorplan
	$(call top_staged,global_place,$(TOP_STAMPS)/floorplan $(TOP_TILE_LIBS) $(TOP_GLOBAL_PLACE),$(TOP_DONT_USE_LAYOUT),\
		$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE_LAYOUT)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

top-place: top-global-place
	$(call top_staged,place,$(TOP_STAMPS)/global_place $(TOP_PLACE),$(TOP_DONT_USE_LAYOUT),\
		$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE_LAYOUT)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

top-image: top-place
	TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_IMAGE=$(TOP_WORK)/ascoli_mlsd_place.png \
		$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE_LAYOUT)' run RUN_SCRIPT=$(PROJECT_DIR)/flow/ascoli_mlsd/image.tcl RUN_LOG_NAME_STEM=image

# pictures of the routed top and tile, for runs/images
top-final-image:
	TOP_DB=$(TOP_RESULTS)/6_final.odb TOP_IMAGE=$(TOP_WORK)/ascoli_mlsd_final.png \
		$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE_LAYOUT)' run RUN_SCRIPT=$(PROJECT_DIR)/flow/ascoli_mlsd/image.tcl RUN_LOG_NAME_STEM=image
	TOP_DB=$(TILE_RESULTS)/6_final.odb TOP_IMAGE=$(TILE_WORK)/mlsd_tile_final.png \
		$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' run RUN_SCRIPT=$(PROJECT_DIR)/flow/ascoli_mlsd/image.tcl RUN_LOG_NAME_STEM=image

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports $(TOP_STAMPS)
-include flow/ascoli_mlsd/backend.mk
