# every level from a clean checkout to GDS, then sign-off and the project's own checks
# The top is signed off after the scripted ECO on its routed database (make top-eco),
# which is the variant's name with _eco.
TOP_SIGNOFF_VARIANT ?= base
TOP_SIGNOFF_RESULTS := $(TOP_SIGNOFF_VARIANT)_eco
HANDOFF := build/handoff

SIGNOFF_TILE_CORES ?= $(SIGNOFF_CORES)

.PHONY: signoff signoff-tile signoff-top signoff-checks signoff-handoff checks checks-bad handoff

# The tile's sign-off and the top's flow may run side by side (make -j2); the
# checks and the hand-off wait for both levels.
signoff: signoff-checks signoff-handoff

signoff-checks: signoff-tile signoff-top
	$(MAKE) --no-print-directory checks

signoff-handoff: signoff-tile signoff-top
	$(MAKE) --no-print-directory handoff

signoff-tile: tile-final tile-views
	signoff run signoff/mlsd_tile.toml -j $(SIGNOFF_TILE_CORES) --out build/signoff/mlsd_tile

signoff-top: tile-views
	$(MAKE) --no-print-directory top-eco TOP_VARIANT=$(TOP_SIGNOFF_VARIANT)
	signoff run signoff/ascoli_mlsd.toml -D variant=$(TOP_SIGNOFF_RESULTS) -j $(SIGNOFF_CORES) --out build/signoff/ascoli_mlsd

checks:
	$(MAKE) --no-print-directory -k check-xprop check-scan check-vt check-flat-timing check-clock-tree check-top-floorplan \
		check-trellis-stages check-tile-power-sources check-top-power-sources check-top-grid check-top-ir check-period-count-proof CHECK_TOP_RESULTS=$(TOP_WORK)/results/asap7/ascoli_mlsd/$(TOP_SIGNOFF_RESULTS)

checks-bad:
	$(MAKE) --no-print-directory -k check-floorplan-bad check-xprop-bad check-scan-bad check-vt-bad check-flat-timing-bad \
		check-clock-tree-bad check-top-floorplan-bad check-trellis-stages-bad check-top-ir-bad check-tile-power-sources-bad \
		check-fresh-bad check-flow-guards-bad check-top-grid-bad check-period-count-proof-bad

# hand-off views of both levels
handoff:
	mkdir -p $(HANDOFF)/mlsd_tile $(HANDOFF)/ascoli_mlsd
	cp $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef $(HANDOFF)/mlsd_tile/
	cp $(TILE_VIEWS)/mlsd_tile.lef $(TILE_VIEWS)/mlsd_tile_slow.lib $(TILE_VIEWS)/mlsd_tile_typical.lib \
		$(TILE_VIEWS)/mlsd_tile_fast.lib $(HANDOFF)/mlsd_tile/
	cp constraints/mlsd_tile_*.sdc $(HANDOFF)/mlsd_tile/
	cp $(TOP_WORK)/results/asap7/ascoli_mlsd/$(TOP_SIGNOFF_RESULTS)/6_final.gds \
		$(TOP_WORK)/results/asap7/ascoli_mlsd/$(TOP_SIGNOFF_RESULTS)/6_final.v \
		$(TOP_WORK)/results/asap7/ascoli_mlsd/$(TOP_SIGNOFF_RESULTS)/6_final.spef $(HANDOFF)/ascoli_mlsd/
	cp constraints/ascoli_mlsd_*.sdc $(HANDOFF)/ascoli_mlsd/
