GRID_MAKEFILE := $(lastword $(MAKEFILE_LIST))
GRID_MAKE = $(MAKE) --no-print-directory -f $(GRID_MAKEFILE)

CHECK_TOP_RESULTS ?= build/ascoli_mlsd/results/asap7/ascoli_mlsd/base_eco
BUMP_PITCH ?= 40
BUMP_PAD ?= 16

# the top's grid at the floorplan: pads over the M9 straps, stack landings,
# and the drop from the bumps to the tiles with the tiles' current alone
GRID_DB ?= $(CHECK_TOP_RESULTS)/2_floorplan.odb
GRID_DIR ?= build/checks/top_grid
GRID_THREADS ?= 3
GRID_TILE_POWER ?= 23.7
GRID_SUPPLY ?= 0.7
GRID_LIMIT ?= 2.0

.PHONY: check-top-grid check-top-grid-bad

check-top-grid:
	@if [ ! -f $(GRID_DB) ]; then echo "top_grid: FAIL, $(GRID_DB) is missing"; exit 1; fi
	@mkdir -p $(GRID_DIR)
	@BUMP_PITCH=$(BUMP_PITCH) BUMP_PAD=$(BUMP_PAD) TOP_DB=$(GRID_DB) SOURCES_OUT=$(GRID_DIR)/ascoli_mlsd.power.toml \
		openroad -no_init -no_splash -exit scripts/top_power_sources.tcl > $(GRID_DIR)/sources.log 2>&1; \
		status=$$?; cat $(GRID_DIR)/sources.log; exit $$status
	@GRID_DB=$(GRID_DB) GRID_SOURCES=$(GRID_DIR)/ascoli_mlsd.power.toml GRID_OUT=$(GRID_DIR) \
		BUMP_PITCH=$(BUMP_PITCH) BUMP_PAD=$(BUMP_PAD) GRID_TILE_POWER=$(GRID_TILE_POWER) \
		GRID_SUPPLY=$(GRID_SUPPLY) GRID_LIMIT=$(GRID_LIMIT) \
		openroad -no_init -no_splash -threads $(GRID_THREADS) -exit scripts/top_grid.tcl > $(GRID_DIR)/grid.log 2>&1; \
		status=$$?; grep -E '^(top_grid|FAIL)|ERROR|^Error|^Percentage' $(GRID_DIR)/grid.log; \
		if [ $$status -ne 0 ] || ! tail -n 1 $(GRID_DIR)/grid.log | grep -qx 'top_grid: PASS'; then exit 1; fi

# M9 straps at an offset of 4 um, which leaves one strap under each VDD pad
GRID_TAPCELL_DB ?= $(CHECK_TOP_RESULTS)/2_3_floorplan_tapcell.odb
GRID_BAD_DIR ?= $(GRID_DIR)_bad
GRID_HALO = $(shell sed -n 's/^export MACRO_ROWS_HALO_$(1) *= *//p' flow/ascoli_mlsd/config.mk)

check-top-grid-bad:
	@if [ ! -f $(GRID_TAPCELL_DB) ]; then echo "top_grid: FAIL, $(GRID_TAPCELL_DB) is missing"; exit 1; fi
	@mkdir -p $(GRID_BAD_DIR)
	TAPCELL_DB=$(GRID_TAPCELL_DB) BAD_DB=$(GRID_BAD_DIR)/m9_offset.odb PDN_TCL=flow/ascoli_mlsd/pdn.tcl \
		MACRO_ROWS_HALO_X=$(call GRID_HALO,X) MACRO_ROWS_HALO_Y=$(call GRID_HALO,Y) \
		openroad -no_init -no_splash -threads $(GRID_THREADS) -exit tests/cases/top_grid_m9_offset.tcl \
		> $(GRID_BAD_DIR)/create.log 2>&1
	@if $(GRID_MAKE) check-top-grid GRID_DB=$(GRID_BAD_DIR)/m9_offset.odb GRID_DIR=$(GRID_BAD_DIR) \
		> $(GRID_BAD_DIR)/make.log 2>&1; then \
		cat $(GRID_BAD_DIR)/make.log; echo "top_grid passed tests/cases/top_grid_m9_offset.tcl"; exit 1; fi; \
	grep -E '^(top_grid|FAIL)' $(GRID_BAD_DIR)/make.log; \
	grep -q '^FAIL top_grid: VDD: .* pads over fewer than two of its M9 straps' $(GRID_BAD_DIR)/make.log && \
	echo "top_grid failed on tests/cases/top_grid_m9_offset.tcl, as it must"
