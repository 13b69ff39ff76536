# sign-off checks that run on every landing
SIGNOFF_CORES ?= 14
CI_OUT := build/ci

.PHONY: ci-function-tile ci-function-top ci-early-tile ci-early-top

ci-function-tile:
	signoff run signoff/mlsd_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/mlsd_tile

ci-function-top:
	signoff run signoff/ascoli_mlsd.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/ascoli_mlsd

ci-early-tile: tile-global-place
	signoff run signoff/mlsd_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_CORES) --out $(CI_OUT)/mlsd_tile.early

# The top's synthesis reads the tile's views, so CI writes them from the tile's global placement.
ci-early-top: tile-global-place
	$(MAKE) --no-print-directory tile-views TILE_VIEW_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/ascoli_mlsd.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES) --out $(CI_OUT)/ascoli_mlsd.early
