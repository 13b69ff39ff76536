# every level from a clean checkout to GDS, then sign-off and the project's own checks
# The top is signed off after the scripted ECO on its routed database (make top-eco),
# which is the variant's name with _eco.
TOP_SIGNOFF_VARIANT ?= base
TOP_SIGNOFF_RESULTS := $(TOP_SIGNOFF_VARIANT)_eco

SIGNOFF_TILE_CORES ?= $(SIGNOFF_CORES)

.PHONY: signoff signoff-tile signoff-top signoff-checks signoff-handoff checks checks-bad handoff

# Run without -j: the tile's views do not wait for its final stage, and the
# flow's own steps, called by name, race under it (the tile's synthesis read
# its canonical netlist before it was written). The checks and the hand-off
# wait for both levels and their leakage recovery (mk/leakage.mk).
signoff: signoff-checks signoff-handoff

signoff-checks: signoff-tile signoff-top signoff-leakage
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory checks-leakage

signoff-handoff: signoff-tile signoff-top signoff-leakage
	$(MAKE) --no-print-directory handoff $(HANDOFF_LEAKAGE_VARS)

signoff-tile: tile-final tile-views
	signoff run signoff/mlsd_tile.toml -j $(SIGNOFF_TILE_CORES) --out build/signoff/mlsd_tile

signoff-top: tile-views
	$(MAKE) --no-print-directory top-eco TOP_VARIANT=$(TOP_SIGNOFF_VARIANT)
	signoff run signoff/ascoli_mlsd.toml -D variant=$(TOP_SIGNOFF_RESULTS) -j $(SIGNOFF_CORES) --out build/signoff/ascoli_mlsd

# the checks write folders of their own, so three run side by side
checks:
	$(MAKE) --no-print-directory -k -j3 check-xprop check-scan check-vt check-flat-timing check-clock-tree check-top-floorplan \
		check-trellis-stages check-tile-power-sources check-top-power-sources check-top-grid check-top-ir check-period-count-proof CHECK_TOP_RESULTS=$(TOP_WORK)/results/asap7/ascoli_mlsd/$(TOP_SIGNOFF_RESULTS)

checks-bad:
	$(MAKE) --no-print-directory -k check-floorplan-bad check-xprop-bad check-scan-bad check-vt-bad check-flat-timing-bad \
		check-clock-tree-bad check-top-floorplan-bad check-trellis-stages-bad check-top-ir-bad check-tile-power-sources-bad \
		check-fresh-bad check-flow-guards-bad check-top-grid-bad check-period-count-proof-bad \
		check-top-view-bad check-handoff-sdc-bad check-handoff-gds-bad check-handoff-gds-repeat-bad
