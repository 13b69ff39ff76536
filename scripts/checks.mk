CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
CHECK_MAKE = $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE)

FLOW_HOME ?= /opt/orfs/flow
CHECK_DIR := build/checks
CHECK_THREADS := 4
CHECK_TILE_RESULTS ?= build/mlsd_tile/results/asap7/mlsd_tile/base
CHECK_TOP_RESULTS ?= build/ascoli_mlsd/results/asap7/ascoli_mlsd/base_eco
CHECK_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_MODEL_LIBRARIES = $(foreach file,$(wildcard $(CHECK_MODELS)/asap7sc7p5t_*_RVT_*.v) $(CHECK_MODELS)/empty.v,-l $(file))

# the kit's Liberty of a corner (SLOW or FAST), as the tile's flow reads it
CHECK_LIBS = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/mlsd_tile/config.mk -s print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

# sign-off's runs of the two levels, whose netlists and extraction the timing checks read
CHECK_SIGNOFF_TILE ?= build/signoff/mlsd_tile
CHECK_SIGNOFF_TOP ?= build/signoff/ascoli_mlsd

# fails naming the first missing file
define check_inputs
	@for file in $(1); do \
		if [ ! -f $$file ]; then echo "$(2): FAIL, $$file is missing"; exit 1; fi; \
	done
endef

# fails naming the first file that is missing or not newer than the database $(2)
# A sign-off run older than the level's final database read another layout.
define check_fresh
	@for file in $(1); do \
		if [ ! -e $$file ]; then echo "$(3): FAIL, $$file is missing"; exit 1; fi; \
		if [ ! -e $(2) ]; then echo "$(3): FAIL, $(2) is missing"; exit 1; fi; \
		if [ ! $$file -nt $(2) ]; then echo "$(3): FAIL, $$file is older than $(2)"; exit 1; fi; \
	done
endef

# four-state simulation of the top RTL
XPROP_RTL ?= rtl
XPROP_DIR ?= $(CHECK_DIR)/xprop

.PHONY: check-xprop check-xprop-bad

check-xprop:
	@mkdir -p $(XPROP_DIR)
	tclsh scripts/cell_flavours.tcl $(XPROP_DIR)/cell_flavours.v ICGx2_ASAP7_75t_SL
	@echo "xprop: $(XPROP_RTL) compiled with the kit's RVT models from $(CHECK_MODELS)"
	@iverilog -g2012 -I $(XPROP_RTL) -s ascoli_mlsd_xprop_tb -o $(XPROP_DIR)/xprop.vvp \
		tb/ascoli_mlsd_xprop_tb.v $(XPROP_RTL)/*.v $(XPROP_DIR)/cell_flavours.v $(CHECK_MODEL_LIBRARIES) 2>&1 \
		| grep -v 'sorry: ifnone' || true
	@test -f $(XPROP_DIR)/xprop.vvp
	@vvp -n $(XPROP_DIR)/xprop.vvp > $(XPROP_DIR)/xprop.log 2>&1; cat $(XPROP_DIR)/xprop.log
	@tail -n 2 $(XPROP_DIR)/xprop.log | grep -qx 'xprop: PASS'

check-xprop-bad:
	rm -rf $(CHECK_DIR)/xprop_bad
	mkdir -p $(CHECK_DIR)/xprop_bad
	cp -r rtl $(CHECK_DIR)/xprop_bad/rtl
	patch -p1 -d $(CHECK_DIR)/xprop_bad < tests/cases/xprop_trig_index_no_reset.patch
	@if $(CHECK_MAKE) check-xprop XPROP_RTL=$(CHECK_DIR)/xprop_bad/rtl XPROP_DIR=$(CHECK_DIR)/xprop_bad \
		> $(CHECK_DIR)/xprop_bad/make.log 2>&1; then \
		cat $(CHECK_DIR)/xprop_bad/make.log; echo "check-xprop passed with trig_index unreset"; exit 1; fi; \
	grep '^xprop:' $(CHECK_DIR)/xprop_bad/xprop.log; \
	grep -q '^xprop: trig_index unknown' $(CHECK_DIR)/xprop_bad/xprop.log && \
	echo "check-xprop failed on tests/cases/xprop_trig_index_no_reset.patch, as it must"

# scan shift through every chain of a final netlist
# $(1) top module, $(2) its clock ports, $(3) netlists, top first, $(4) work folder
define scan_shift
	$(call check_inputs,$(3),scan $(1))
	@mkdir -p $(4)
	@SCAN_TOP=$(1) SCAN_CLOCKS='$(2)' SCAN_NETLISTS='$(3)' SCAN_LIBS='$(call CHECK_LIBS,SLOW)' SCAN_OUT_DIR=$(4) \
		sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/scan_chains.tcl > $(4)/chains.log 2>&1; \
		status=$$?; cat $(4)/chains.log; exit $$status
	tclsh scripts/cell_flavours.tcl $(4)/cell_flavours.v $(foreach netlist,$(3),-netlist $(netlist))
	@echo "scan: $(1) compiled with the kit's RVT models from $(CHECK_MODELS)"
	@iverilog -g2012 -I $(4) -s scan_shift_tb -o $(4)/scan.vvp \
		scripts/scan_shift_tb.v $(3) $(4)/cell_flavours.v $(CHECK_MODEL_LIBRARIES) 2>&1 | grep -v 'sorry: ifnone' || true
	@test -f $(4)/scan.vvp
	@start=$$(date +%s); vvp -n $(4)/scan.vvp > $(4)/scan.log 2>&1; \
		cat $(4)/scan.log; echo "scan: $(1) simulated in $$(( $$(date +%s) - start )) s"
	@tail -n 2 $(4)/scan.log | grep -qx 'scan: PASS'
endef

SCAN_TILE_NETLIST ?= $(CHECK_TILE_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/6_final.v

.PHONY: check-scan check-scan-tile check-scan-top check-scan-bad

check-scan: check-scan-tile check-scan-top

check-scan-tile:
	$(call scan_shift,mlsd_tile,clk,$(SCAN_TILE_NETLIST),$(CHECK_DIR)/scan/mlsd_tile)

check-scan-top:
	$(call scan_shift,ascoli_mlsd,clk s_axil_aclk,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST),$(CHECK_DIR)/scan/ascoli_mlsd)

# one link cut, which the trace must refuse, and one scan enable tied low,
# which only the shift itself shows
check-scan-bad:
	$(call check_inputs,$(SCAN_TILE_NETLIST),scan mlsd_tile)
	@mkdir -p $(CHECK_DIR)/scan_bad
	@status=0; for case in scan_link_tied scan_enable_tied; do \
		sed -f tests/cases/$$case.sed $(SCAN_TILE_NETLIST) > $(CHECK_DIR)/scan_bad/$$case.v; \
		if $(CHECK_MAKE) check-scan-tile SCAN_TILE_NETLIST=$(CHECK_DIR)/scan_bad/$$case.v \
			CHECK_DIR=$(CHECK_DIR)/scan_bad/$$case > $(CHECK_DIR)/scan_bad/$$case.log 2>&1; then \
			cat $(CHECK_DIR)/scan_bad/$$case.log; echo "check-scan passed tests/cases/$$case.sed"; status=1; \
		else \
			grep -E '^(FAIL|scan:|ok )' $(CHECK_DIR)/scan_bad/$$case.log; \
			echo "check-scan failed on tests/cases/$$case.sed, as it must"; \
		fi; \
	done; exit $$status

# vt mix of each partition
VT_TILE_DB ?= $(CHECK_TILE_RESULTS)/6_final.odb
VT_TOP_DB ?= $(CHECK_TOP_RESULTS)/6_final.odb

.PHONY: check-vt check-vt-bad

# $(1) partition, $(2) database; sets status to 1 on a failure
define vt_mix
	if [ ! -f $(2) ]; then echo "vt_mix: $(1): FAIL, $(2) is missing"; status=1; \
	else \
		VT_PARTITION=$(1) VT_DB=$(2) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_vt.tcl \
			> $(CHECK_DIR)/vt/$(1).log 2>&1 || status=1; \
		grep -E '^(vt_mix|FAIL)|ERROR' $(CHECK_DIR)/vt/$(1).log; \
	fi
endef

check-vt:
	@mkdir -p $(CHECK_DIR)/vt
	@status=0; \
	$(call vt_mix,mlsd_tile,$(VT_TILE_DB)); \
	$(call vt_mix,ascoli_mlsd,$(VT_TOP_DB)); \
	exit $$status

check-vt-bad:
	@mkdir -p $(CHECK_DIR)/vt
	VT_DB=$(CHECK_DIR)/vt/vt_bad_mix.odb openroad -no_init -no_splash -exit tests/cases/vt_bad_mix.tcl \
		> $(CHECK_DIR)/vt/vt_bad_mix_create.log 2>&1
	@status=0; $(call vt_mix,vt_bad_mix,$(CHECK_DIR)/vt/vt_bad_mix.odb); \
	if [ $$status -eq 0 ]; then echo "check_vt.tcl passed tests/cases/vt_bad_mix.tcl"; exit 1; fi; \
	grep -q '^FAIL vt_bad_mix: SLVT 30.0% of cells' $(CHECK_DIR)/vt/vt_bad_mix.log && \
	grep -q '^FAIL vt_bad_mix: RVT 20.0% of cells' $(CHECK_DIR)/vt/vt_bad_mix.log && \
	echo "check_vt.tcl failed on tests/cases/vt_bad_mix.tcl, as it must"

# flat sta sessions, one for each corner and mode
# $(1) design, $(2) netlists, top first, $(3) the design's own parasitics, slow then fast,
# $(4) the tile's parasitics for its instances, slow then fast, $(5) modes, $(6) script, $(7) work folder,
# $(8) corners, slow and fast where empty; typical takes the slow extraction (maximum RC)
define flat_sessions
	$(call check_inputs,$(2) $(3) $(4),$(basename $(notdir $(6))) $(1))
	@mkdir -p $(7)
	@status=0; \
	slow_libs='$(call CHECK_LIBS,SLOW)'; fast_libs='$(call CHECK_LIBS,FAST)'; typical_libs='$(call CHECK_LIBS,TC_NLDM)'; \
	slow_spef='$(word 1,$(3))'; fast_spef='$(word 2,$(3))'; typical_spef='$(word 1,$(3))'; \
	slow_block_spef='$(word 1,$(4))'; fast_block_spef='$(word 2,$(4))'; typical_block_spef='$(word 1,$(4))'; \
	for corner in $(if $(8),$(8),slow fast); do for mode in $(5); do \
		eval libs=\$$$${corner}_libs spef=\$$$${corner}_spef block_spef=\$$$${corner}_block_spef; \
		log=$(7)/$${mode}_$${corner}.log; \
		FLAT_DESIGN=$(1) FLAT_BLOCK=mlsd_tile FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
		FLAT_NETLISTS='$(2)' FLAT_SPEF=$$spef FLAT_BLOCK_SPEF=$$block_spef \
		FLAT_SDC=constraints/$(1)_$$mode.sdc FLAT_EXTRA_SDC='$(FLAT_EXTRA_SDC)' FLAT_REPORTS=$(7) \
			sta -no_init -no_splash -threads $(CHECK_THREADS) -exit $(6) > $$log 2>&1 || status=1; \
		grep -E '^(flat|clock_tree|FAIL)|^Error' $$log; \
	done; done; \
	exit $$status
endef

TILE_SPEFS = $(CHECK_SIGNOFF_TILE)/parasitics/SS.spef $(CHECK_SIGNOFF_TILE)/parasitics/FF.spef
TOP_SPEFS = $(CHECK_SIGNOFF_TOP)/parasitics/SS.spef $(CHECK_SIGNOFF_TOP)/parasitics/FF.spef
FLAT_TILE_NETLIST ?= $(CHECK_SIGNOFF_TILE)/layout/final.v
FLAT_TOP_NETLIST ?= $(CHECK_SIGNOFF_TOP)/layout/final.v
FLAT_TILE_FRESH = $(call check_fresh,$(FLAT_TILE_NETLIST) $(TILE_SPEFS),$(CHECK_TILE_RESULTS)/6_final.odb,$(1) mlsd_tile)
FLAT_TOP_FRESH = $(call check_fresh,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEFS),$(CHECK_TOP_RESULTS)/6_final.odb,$(1) ascoli_mlsd)
FLAT_TOP_SPEFS ?= $(TOP_SPEFS)
FLAT_EXTRA_SDC ?=
FLAT_MODES ?= func shift

# flat timing across the hierarchy, and the tile alone until the top is routed
.PHONY: check-flat-timing check-flat-timing-tile check-flat-timing-top check-flat-timing-axi-skew check-flat-timing-bad

check-flat-timing: check-flat-timing-tile check-flat-timing-top check-flat-timing-axi-skew

check-flat-timing-tile:
	$(call FLAT_TILE_FRESH,flat_timing)
	$(call flat_sessions,mlsd_tile,$(FLAT_TILE_NETLIST),$(TILE_SPEFS),,$(FLAT_MODES),scripts/flat_timing.tcl,$(CHECK_DIR)/flat_timing/mlsd_tile)

check-flat-timing-top:
	$(call FLAT_TILE_FRESH,flat_timing)
	$(call FLAT_TOP_FRESH,flat_timing)
	$(call flat_sessions,ascoli_mlsd,$(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST),$(FLAT_TOP_SPEFS),$(TILE_SPEFS),$(FLAT_MODES),\
		scripts/flat_timing.tcl,$(CHECK_DIR)/flat_timing/ascoli_mlsd)

# s_axil_aclk at its pin the stated tolerance early and late against clk
# (integration notes, "Clocks"), in both modes at both corners
AXI_SKEW_CASES := tests/cases/flat_timing_axi_early.sdc tests/cases/flat_timing_axi_late.sdc

check-flat-timing-axi-skew:
	@status=0; for case in $(AXI_SKEW_CASES); do \
		$(CHECK_MAKE) check-flat-timing-top FLAT_EXTRA_SDC=$$case \
			CHECK_DIR=$(CHECK_DIR)/flat_timing_axi_skew/$$(basename $$case .sdc) || status=1; \
	done; exit $$status

# shift with scan_en held at 1 leaves every tile flop unclocked
check-flat-timing-bad:
	@mkdir -p $(CHECK_DIR)/flat_timing_bad
	@if $(CHECK_MAKE) check-flat-timing-tile FLAT_MODES=shift FLAT_EXTRA_SDC=tests/cases/flat_timing_scan_en_held.sdc \
		CHECK_DIR=$(CHECK_DIR)/flat_timing_bad > $(CHECK_DIR)/flat_timing_bad/make.log 2>&1; then \
		cat $(CHECK_DIR)/flat_timing_bad/make.log; echo "flat timing passed with scan_en held"; exit 1; fi; \
	grep -E '^(flat|FAIL)' $(CHECK_DIR)/flat_timing_bad/make.log; \
	grep -q 'FAIL mlsd_tile shift slow: 3017 of 3017 registers get no active clock edge' \
		$(CHECK_DIR)/flat_timing_bad/make.log && \
	echo "flat timing failed on tests/cases/flat_timing_scan_en_held.sdc, as it must"

# clock insertion delay and skew over every flop of both clocks
.PHONY: check-clock-tree check-clock-tree-tile check-clock-tree-top check-clock-tree-bad

check-clock-tree: check-clock-tree-tile check-clock-tree-top

check-clock-tree-tile:
	$(call FLAT_TILE_FRESH,clock_tree)
	$(call flat_sessions,mlsd_tile,$(FLAT_TILE_NETLIST),$(TILE_SPEFS),,func,scripts/clock_tree.tcl,$(CHECK_DIR)/clock_tree/mlsd_tile)

check-clock-tree-top:
	$(call FLAT_TILE_FRESH,clock_tree)
	$(call FLAT_TOP_FRESH,clock_tree)
	$(call flat_sessions,ascoli_mlsd,$(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST),$(FLAT_TOP_SPEFS),$(TILE_SPEFS),func,\
		scripts/clock_tree.tcl,$(CHECK_DIR)/clock_tree/ascoli_mlsd,$(CLOCK_TREE_TOP_CORNERS))

CLOCK_TREE_TOP_CORNERS ?= slow typical fast

# a late tile clock source, and the AXI clock 25 ps late at its pin
check-clock-tree-bad:
	@mkdir -p $(CHECK_DIR)/clock_tree_bad
	@if $(CHECK_MAKE) check-clock-tree-tile FLAT_EXTRA_SDC=tests/cases/clock_tree_late_source.sdc \
		CHECK_DIR=$(CHECK_DIR)/clock_tree_bad > $(CHECK_DIR)/clock_tree_bad/make.log 2>&1; then \
		cat $(CHECK_DIR)/clock_tree_bad/make.log; echo "the clock tree check passed a late clock source"; exit 1; fi; \
	grep -E '^(flat|clock_tree|FAIL)' $(CHECK_DIR)/clock_tree_bad/make.log; \
	grep -q '^FAIL mlsd_tile slow: insertion' $(CHECK_DIR)/clock_tree_bad/make.log && \
	echo "the clock tree check failed on tests/cases/clock_tree_late_source.sdc, as it must"
	@mkdir -p $(CHECK_DIR)/clock_tree_axi_bad
	@if $(CHECK_MAKE) check-clock-tree-top FLAT_EXTRA_SDC=tests/cases/clock_tree_axi_late.sdc CLOCK_TREE_TOP_CORNERS=slow \
		CHECK_DIR=$(CHECK_DIR)/clock_tree_axi_bad > $(CHECK_DIR)/clock_tree_axi_bad/make.log 2>&1; then \
		cat $(CHECK_DIR)/clock_tree_axi_bad/make.log; echo "the clock tree check passed a late AXI clock"; exit 1; fi; \
	grep -E '^(flat|clock_tree|FAIL)' $(CHECK_DIR)/clock_tree_axi_bad/make.log; \
	grep -q '^FAIL ascoli_mlsd slow: AXI flops .* beyond 10 ps' $(CHECK_DIR)/clock_tree_axi_bad/make.log && \
	echo "the clock tree check failed on tests/cases/clock_tree_axi_late.sdc, as it must"

# top floorplan geometry and tile utilization
TOP_FLOORPLAN_DB ?= $(CHECK_TOP_RESULTS)/3_place.odb
TOP_FLOORPLAN_TILE_DB ?= $(CHECK_TILE_RESULTS)/6_final.odb

.PHONY: check-top-floorplan check-top-floorplan-bad

check-top-floorplan:
	$(call check_inputs,$(TOP_FLOORPLAN_DB) $(TOP_FLOORPLAN_TILE_DB),check_top_floorplan)
	@mkdir -p $(CHECK_DIR)/top_floorplan
	@TOP_DB=$(TOP_FLOORPLAN_DB) TILE_DB=$(TOP_FLOORPLAN_TILE_DB) openroad -no_init -no_splash -threads $(CHECK_THREADS) \
		-exit scripts/check_top_floorplan.tcl > $(CHECK_DIR)/top_floorplan/check.log 2>&1; status=$$?; \
	grep -E '^(ok|FAIL|check_top_floorplan)|ERROR|^Error' $(CHECK_DIR)/top_floorplan/check.log; exit $$status

check-top-floorplan-bad:
	$(call check_inputs,$(TOP_FLOORPLAN_DB),check_top_floorplan)
	@mkdir -p $(CHECK_DIR)/top_floorplan_bad
	TOP_DB=$(TOP_FLOORPLAN_DB) BAD_DB=$(CHECK_DIR)/top_floorplan_bad/$(notdir $(TOP_FLOORPLAN_DB)) \
		openroad -no_init -no_splash -exit tests/cases/top_floorplan_bad.tcl > $(CHECK_DIR)/top_floorplan_bad/create.log 2>&1
	@if $(CHECK_MAKE) check-top-floorplan TOP_FLOORPLAN_DB=$(CHECK_DIR)/top_floorplan_bad/$(notdir $(TOP_FLOORPLAN_DB)) \
		CHECK_DIR=$(CHECK_DIR)/top_floorplan_bad > $(CHECK_DIR)/top_floorplan_bad/make.log 2>&1; then \
		cat $(CHECK_DIR)/top_floorplan_bad/make.log; echo "check_top_floorplan passed a bad placement"; exit 1; fi; \
	cat $(CHECK_DIR)/top_floorplan_bad/make.log; \
	grep -q '^FAIL tile.*3.* R0 firm, expected fixed in the north row in MX' $(CHECK_DIR)/top_floorplan_bad/make.log && \
	grep -q '^FAIL south row channels' $(CHECK_DIR)/top_floorplan_bad/make.log && \
	echo "check_top_floorplan failed on tests/cases/top_floorplan_bad.tcl, as it must"

# one add-compare-select step in each trellis stage of the tile
TRELLIS_NETLIST ?= $(CHECK_TILE_RESULTS)/6_final.v

.PHONY: check-trellis-stages check-trellis-stages-bad

check-trellis-stages:
	$(call check_inputs,$(TRELLIS_NETLIST),trellis_stages)
	@mkdir -p $(CHECK_DIR)/trellis
	@TRELLIS_RTL=rtl TRELLIS_NETLIST=$(TRELLIS_NETLIST) TRELLIS_LIBS='$(call CHECK_LIBS,SLOW)' \
		sta -no_init -no_splash -exit scripts/check_trellis_stages.tcl > $(CHECK_DIR)/trellis/check.log 2>&1; status=$$?; \
	grep -E '^(ok|FAIL|trellis_stages)|^Error' $(CHECK_DIR)/trellis/check.log; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(CHECK_DIR)/trellis/check.log | grep -qx 'trellis_stages: PASS'; then \
		echo "FAIL trellis_stages: no pass from scripts/check_trellis_stages.tcl on $(TRELLIS_NETLIST)"; exit 1; fi

# metric bit 0 of step 5 fed from step 3, which skips a stage
check-trellis-stages-bad:
	$(call check_inputs,$(TRELLIS_NETLIST),trellis_stages)
	@mkdir -p $(CHECK_DIR)/trellis_bad
	TRELLIS_NETLIST=$(TRELLIS_NETLIST) TRELLIS_LIBS='$(call CHECK_LIBS,SLOW)' BAD_NETLIST=$(CHECK_DIR)/trellis_bad/trellis_stage_skipped.v \
		sta -no_init -no_splash -exit tests/cases/trellis_stage_skipped.tcl > $(CHECK_DIR)/trellis_bad/create.log 2>&1
	@if $(CHECK_MAKE) check-trellis-stages TRELLIS_NETLIST=$(CHECK_DIR)/trellis_bad/trellis_stage_skipped.v \
		CHECK_DIR=$(CHECK_DIR)/trellis_bad > $(CHECK_DIR)/trellis_bad/make.log 2>&1; then \
		cat $(CHECK_DIR)/trellis_bad/make.log; echo "check_trellis_stages passed tests/cases/trellis_stage_skipped.tcl"; exit 1; fi; \
	grep -E '^(FAIL|trellis_stages)' $(CHECK_DIR)/trellis_bad/make.log; \
	grep -q '^FAIL stage 5: D of step\[5\]\.u_acs\.metric_q\[0\].* reaches step\[3\]\.u_acs\.metric_q\[0\]' \
		$(CHECK_DIR)/trellis_bad/make.log && \
	echo "check_trellis_stages failed on tests/cases/trellis_stage_skipped.tcl, as it must"

# the tile's power feed points from the top's grid; the committed copy must equal them
TILE_POWER_TOP_DB ?= $(CHECK_TOP_RESULTS)/2_floorplan.odb
TILE_POWER_TILE_DB ?= $(CHECK_TILE_RESULTS)/6_final.odb
TILE_POWER_SOURCES := signoff/mlsd_tile.power.toml

.PHONY: tile-power-sources check-tile-power-sources check-tile-power-sources-bad

tile-power-sources:
	$(call check_inputs,$(TILE_POWER_TOP_DB) $(TILE_POWER_TILE_DB),tile_power_sources)
	@mkdir -p $(CHECK_DIR)/power
	TILE_DB=$(TILE_POWER_TILE_DB) TOP_DB=$(TILE_POWER_TOP_DB) SOURCES_OUT=$(CHECK_DIR)/power/mlsd_tile.power.toml \
		openroad -no_init -no_splash -exit scripts/tile_power_sources.tcl
	cp $(CHECK_DIR)/power/mlsd_tile.power.toml $(TILE_POWER_SOURCES)

check-tile-power-sources:
	$(call check_inputs,$(TILE_POWER_TOP_DB) $(TILE_POWER_TILE_DB),tile_power_sources)
	@mkdir -p $(CHECK_DIR)/power
	@TILE_DB=$(TILE_POWER_TILE_DB) TOP_DB=$(TILE_POWER_TOP_DB) SOURCES_OUT=$(CHECK_DIR)/power/mlsd_tile.power.toml \
		openroad -no_init -no_splash -exit scripts/tile_power_sources.tcl
	@if diff -q $(CHECK_DIR)/power/mlsd_tile.power.toml $(TILE_POWER_SOURCES) > /dev/null; then \
		echo "tile_power_sources: $(TILE_POWER_SOURCES) equals the points of the built grid"; \
	else \
		echo "FAIL tile_power_sources: $(TILE_POWER_SOURCES) differs from the built grid's points (make tile-power-sources)"; exit 1; fi

# the top's feed points under the chip's bump array; the committed copy must equal them
BUMP_PITCH ?= 40
BUMP_PAD ?= 16
TOP_POWER_DB ?= $(CHECK_TOP_RESULTS)/2_floorplan.odb
TOP_POWER_SOURCES := signoff/ascoli_mlsd.power.toml

.PHONY: top-power-sources check-top-power-sources

top-power-sources:
	$(call check_inputs,$(TOP_POWER_DB),top_power_sources)
	@mkdir -p $(CHECK_DIR)/power
	BUMP_PITCH=$(BUMP_PITCH) BUMP_PAD=$(BUMP_PAD) TOP_DB=$(TOP_POWER_DB) SOURCES_OUT=$(CHECK_DIR)/power/ascoli_mlsd.power.toml \
		openroad -no_init -no_splash -exit scripts/top_power_sources.tcl
	cp $(CHECK_DIR)/power/ascoli_mlsd.power.toml $(TOP_POWER_SOURCES)

check-top-power-sources:
	$(call check_inputs,$(TOP_POWER_DB),top_power_sources)
	@mkdir -p $(CHECK_DIR)/power
	@BUMP_PITCH=$(BUMP_PITCH) BUMP_PAD=$(BUMP_PAD) TOP_DB=$(TOP_POWER_DB) SOURCES_OUT=$(CHECK_DIR)/power/ascoli_mlsd.power.toml \
		openroad -no_init -no_splash -exit scripts/top_power_sources.tcl
	@if diff -q $(CHECK_DIR)/power/ascoli_mlsd.power.toml $(TOP_POWER_SOURCES) > /dev/null; then \
		echo "top_power_sources: $(TOP_POWER_SOURCES) equals the points of the built grid"; \
	else \
		echo "FAIL top_power_sources: $(TOP_POWER_SOURCES) differs from the built grid's points (make top-power-sources)"; exit 1; fi

# the top's drop over its own cells, from sign-off's node voltages, without the
# one node at each tile's centre where sign-off draws the whole tile's current
TOP_IR_DIR ?= $(CHECK_SIGNOFF_TOP)/ir
TOP_IR_TILES := ^tile\\\[[0-9]+\\\]\.u_tile$$

.PHONY: check-top-ir check-top-ir-bad check-fresh-bad

check-top-ir:
	$(call check_fresh,$(TOP_IR_DIR),$(CHECK_TOP_RESULTS)/6_final.odb,top_ir_nodes)
	tclsh scripts/top_ir_nodes.tcl $(TOP_IR_DIR) 0.7 2.0 '$(TOP_IR_TILES)'

check-top-ir-bad:
	@if tclsh scripts/top_ir_nodes.tcl tests/cases/top_ir_bad 0.7 2.0 '$(TOP_IR_TILES)'; then \
		echo "top_ir_nodes passed tests/cases/top_ir_bad"; exit 1; fi; \
	echo "top_ir_nodes failed on tests/cases/top_ir_bad, as it must"

check-tile-power-sources-bad:
	$(call check_inputs,$(TILE_POWER_TOP_DB) $(TILE_POWER_TILE_DB),tile_power_sources)
	@mkdir -p $(CHECK_DIR)/power_bad
	TOP_DB=$(TILE_POWER_TOP_DB) BAD_DB=$(CHECK_DIR)/power_bad/moved.odb \
		openroad -no_init -no_splash -exit tests/cases/tile_power_sources_moved.tcl > $(CHECK_DIR)/power_bad/create.log 2>&1
	@if TILE_DB=$(TILE_POWER_TILE_DB) TOP_DB=$(CHECK_DIR)/power_bad/moved.odb SOURCES_OUT=$(CHECK_DIR)/power_bad/sources.toml \
		openroad -no_init -no_splash -exit scripts/tile_power_sources.tcl > $(CHECK_DIR)/power_bad/check.log 2>&1; then \
		cat $(CHECK_DIR)/power_bad/check.log; echo "tile_power_sources passed a moved tile"; exit 1; fi; \
	grep '^FAIL' $(CHECK_DIR)/power_bad/check.log; \
	grep -q '^FAIL tile_power_sources: VDD: M8 straps at tile-local y' $(CHECK_DIR)/power_bad/check.log && \
	echo "tile_power_sources failed on tests/cases/tile_power_sources_moved.tcl, as it must"

# a sign-off run older than the database it stands for
check-fresh-bad:
	@mkdir -p $(CHECK_DIR)/fresh_bad/signoff/parasitics $(CHECK_DIR)/fresh_bad/signoff/layout $(CHECK_DIR)/fresh_bad/results
	@touch -d '2026-01-01' $(CHECK_DIR)/fresh_bad/signoff/parasitics/SS.spef $(CHECK_DIR)/fresh_bad/signoff/parasitics/FF.spef \
		$(CHECK_DIR)/fresh_bad/signoff/layout/final.v
	@touch $(CHECK_DIR)/fresh_bad/results/6_final.odb
	@if $(CHECK_MAKE) check-flat-timing-tile CHECK_SIGNOFF_TILE=$(CHECK_DIR)/fresh_bad/signoff \
		CHECK_TILE_RESULTS=$(CHECK_DIR)/fresh_bad/results CHECK_DIR=$(CHECK_DIR)/fresh_bad \
		> $(CHECK_DIR)/fresh_bad/make.log 2>&1; then \
		cat $(CHECK_DIR)/fresh_bad/make.log; echo "flat timing read a sign-off run older than its database"; exit 1; fi; \
	grep FAIL $(CHECK_DIR)/fresh_bad/make.log; \
	grep -q 'flat_timing mlsd_tile: FAIL, .*/final.v is older than .*/6_final.odb' $(CHECK_DIR)/fresh_bad/make.log && \
	echo "flat timing failed on a sign-off run older than its database, as it must"

# the flow's parsers of a tile view and of a slew report, each on a text it reads
# and on one it can't
.PHONY: check-flow-guards-bad

check-flow-guards-bad:
	@mkdir -p $(CHECK_DIR)/flow_guards_bad
	@status=0; for case in liberty:liberty_tile_pins.lib:'FLW-0934] 2 inputs' slew:slew_report.txt:'flow_guard: pins within 5% of their limit: {tile'; do \
		guard=$${case%%:*}; rest=$${case#*:}; file=$${rest%%:*}; message=$${rest#*:}; \
		log=$(CHECK_DIR)/flow_guards_bad/$$guard.good.log; \
		if GUARD=$$guard GUARD_CASE=tests/cases/$$file GUARD_DIR=$(CHECK_DIR)/flow_guards_bad \
			openroad -no_init -no_splash -exit scripts/flow_guard_case.tcl > $$log 2>&1 && grep -qF "$$message" $$log; then \
			grep -F "$$message" $$log; \
		else \
			cat $$log; echo "the $$guard parser did not read tests/cases/$$file"; status=1; \
		fi; \
	done; \
	for case in liberty:liberty_quoted_direction.lib:FLW-0933 slew:slew_report_split_lines.txt:FLW-0935; do \
		guard=$${case%%:*}; rest=$${case#*:}; file=$${rest%%:*}; message=$${rest#*:}; \
		log=$(CHECK_DIR)/flow_guards_bad/$$guard.log; \
		if GUARD=$$guard GUARD_CASE=tests/cases/$$file GUARD_DIR=$(CHECK_DIR)/flow_guards_bad \
			openroad -no_init -no_splash -exit scripts/flow_guard_case.tcl > $$log 2>&1; then \
			cat $$log; echo "the $$guard guard passed tests/cases/$$file"; status=1; \
		elif grep -q "$$message" $$log; then \
			grep "$$message" $$log; echo "the $$guard guard failed on tests/cases/$$file, as it must"; \
		else \
			cat $$log; echo "the $$guard guard failed on tests/cases/$$file without $$message"; status=1; \
		fi; \
	done; exit $$status
