HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_THREADS ?= 4
PYTHON_EXE ?= python3

HANDOFF_TILE_RESULTS ?= $(TILE_RESULTS)
HANDOFF_TILE_VIEWS ?= $(TILE_VIEWS)
HANDOFF_TOP_RESULTS ?= $(TOP_WORK)/results/asap7/ascoli_mlsd/$(TOP_SIGNOFF_RESULTS)
HANDOFF_SIGNOFF_TILE ?= build/signoff/mlsd_tile
HANDOFF_SIGNOFF_TOP ?= build/signoff/ascoli_mlsd

HANDOFF_TILE := $(HANDOFF)/mlsd_tile
HANDOFF_TOP := $(HANDOFF)/ascoli_mlsd

# the kit's standard-cell GDS, as the tile's flow reads it
HANDOFF_KIT_GDS = $(filter $(FLOW_HOME)/platforms/asap7/gds/%,$(shell $(TILE_ORFS) -s print-GDS_FILES | sed -n 's/^GDS_FILES: //p'))
HANDOFF_CELLS = $(foreach gds,$(HANDOFF_KIT_GDS),--cells $(gds))

# the kit's Liberty of a corner, the tile's views of that corner beside it at the top
HANDOFF_KIT_LIBS = $(call TILE_LIBS,$(if $(filter slow,$(1)),SLOW,$(if $(filter fast,$(1)),FAST,TC_NLDM)))
HANDOFF_TOP_LIBS = $(call HANDOFF_KIT_LIBS,$(1)) $(HANDOFF_TILE_VIEWS)/mlsd_tile_$(1).lib

# SPEF at both extraction corners: sign-off's SS extraction as maximum RC and
# its FF extraction as minimum RC. The kit ships one set of RC rules (asap7's
# single rcx_patterns.rules), so the two files are expected to be equal; the
# step says whether they are, and the manifest lists both.
define handoff_parasitics
	cp $(1)/parasitics/SS.spef $(3)/$(2)_rc_max.spef
	cp $(1)/parasitics/FF.spef $(3)/$(2)_rc_min.spef
	@if cmp -s $(3)/$(2)_rc_max.spef $(3)/$(2)_rc_min.spef; then \
		echo "handoff $(2): rc_max and rc_min SPEF are equal (one set of RC rules)"; \
	else echo "handoff $(2): rc_max and rc_min SPEF differ"; fi
endef

# self-contained SDC of each mode, read by the timer on the routed database
# $(1) design, $(2) database, $(3) sign-off run, $(4) slow libraries, $(5) fast libraries, $(6) hand-off folder
define handoff_sdc
	@for mode in func shift; do \
		HANDOFF_DESIGN=$(1) HANDOFF_MODE=$$mode HANDOFF_DB=$(2) HANDOFF_WORK=$(HANDOFF_WORK)/sdc \
		HANDOFF_SLOW_LIBS='$(4)' HANDOFF_FAST_LIBS='$(5)' \
		HANDOFF_SLOW_SPEF=$(3)/parasitics/SS.spef HANDOFF_FAST_SPEF=$(3)/parasitics/FF.spef \
		HANDOFF_SDC=$(6)/$(1)_$$mode.sdc \
			openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/sdc.tcl \
			> $(HANDOFF_WORK)/sdc/$(1)_$$mode.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/sdc/$(1)_$$mode.log; exit 1; }; \
		grep -E '^sdc:' $(HANDOFF_WORK)/sdc/$(1)_$$mode.log; \
		tclsh flow/handoff/sdc_check.tcl $(6)/$(1)_$$mode.sdc || exit 1; \
	done
endef

.PHONY: handoff handoff-tile handoff-top handoff-manifest check-top-view check-top-view-bad check-handoff-sdc-bad check-handoff-gds-bad check-handoff-gds-repeat-bad

# the flat tables of check-top-view, one session each, three side by side
handoff: handoff-tile handoff-top
	$(MAKE) --no-print-directory -j3 $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/flat_$(mode)_$(corner).txt))
	$(MAKE) --no-print-directory check-top-view
	$(MAKE) --no-print-directory handoff-manifest

# tile
handoff-tile:
	$(call check_fresh,$(HANDOFF_SIGNOFF_TILE)/layout/final.v $(HANDOFF_SIGNOFF_TILE)/parasitics/SS.spef \
		$(HANDOFF_SIGNOFF_TILE)/parasitics/FF.spef $(HANDOFF_TILE_VIEWS)/mlsd_tile.lef \
		$(foreach corner,slow typical fast,$(HANDOFF_TILE_VIEWS)/mlsd_tile_$(corner).lib),$(HANDOFF_TILE_RESULTS)/6_final.odb,handoff mlsd_tile)
	rm -rf $(HANDOFF_TILE)
	mkdir -p $(HANDOFF_TILE) $(HANDOFF_WORK)/sdc
	$(PYTHON_EXE) flow/handoff/gds.py $(HANDOFF_CELLS) $(HANDOFF_TILE_RESULTS)/6_final.gds mlsd_tile $(HANDOFF_TILE)/mlsd_tile.gds
	cp $(HANDOFF_TILE_VIEWS)/mlsd_tile.lef $(HANDOFF_TILE)/
	cp $(foreach corner,slow typical fast,$(HANDOFF_TILE_VIEWS)/mlsd_tile_$(corner).lib) $(HANDOFF_TILE)/
	cp $(HANDOFF_SIGNOFF_TILE)/layout/final.v $(HANDOFF_TILE)/mlsd_tile.v
	$(call handoff_parasitics,$(HANDOFF_SIGNOFF_TILE),mlsd_tile,$(HANDOFF_TILE))
	$(call handoff_sdc,mlsd_tile,$(HANDOFF_TILE_RESULTS)/6_final.odb,$(HANDOFF_SIGNOFF_TILE),\
		$(call HANDOFF_KIT_LIBS,slow),$(call HANDOFF_KIT_LIBS,fast),$(HANDOFF_TILE))

# late and early timing models of one corner and mode, each in a flat session
# of its own on the handed-off netlists and extraction, the three corners of a
# mode side by side (each session holds about 8 GB)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_VIEW_THREADS ?= 4
define top_view
	( HANDOFF_VIEWS=$(HANDOFF_TOP) HANDOFF_LEF=$(HANDOFF_TOP)/ascoli_mlsd.lef FLAT_DESIGN=ascoli_mlsd FLAT_BLOCK=mlsd_tile \
	FLAT_MODE=$(2) FLAT_CORNER=$(1) FLAT_LIBS='$(call HANDOFF_KIT_LIBS,$(1))' \
	FLAT_NETLISTS='$(HANDOFF_TOP)/ascoli_mlsd.v $(HANDOFF_TILE)/mlsd_tile.v' \
	FLAT_SPEF=$(HANDOFF_TOP)/ascoli_mlsd_$(call VIEW_RC,$(1)).spef FLAT_BLOCK_SPEF=$(HANDOFF_TILE)/mlsd_tile_$(call VIEW_RC,$(1)).spef \
	FLAT_REPORTS=$(HANDOFF_WORK)/views/$(2)_$(1) \
		sta -no_init -no_splash -threads $(HANDOFF_VIEW_THREADS) -exit flow/handoff/top_model.tcl \
		> $(HANDOFF_WORK)/views/$(2)_$(1).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/views/$(2)_$(1).log; exit 1; } ) & pids="$$pids $$!";
endef

# top
# Each corner's timing model is written in a session of its own: with several
# corners loaded, the fast view got the slow clock-to-output and hid hold.
handoff-top:
	$(call check_fresh,$(HANDOFF_SIGNOFF_TOP)/layout/final.v $(HANDOFF_SIGNOFF_TOP)/parasitics/SS.spef \
		$(HANDOFF_SIGNOFF_TOP)/parasitics/FF.spef,$(HANDOFF_TOP_RESULTS)/6_final.odb,handoff ascoli_mlsd)
	rm -rf $(HANDOFF_TOP) $(HANDOFF_WORK)/views
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)/sdc $(HANDOFF_WORK)/views
	$(PYTHON_EXE) flow/handoff/gds.py $(HANDOFF_CELLS) $(HANDOFF_TOP_RESULTS)/6_final.gds ascoli_mlsd $(HANDOFF_TOP)/ascoli_mlsd.gds \
		mlsd_tile=$(HANDOFF_TILE_RESULTS)/6_final.gds
	HANDOFF_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_VIEWS=$(HANDOFF_TOP) \
		openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit -log $(HANDOFF_WORK)/views/lef.log flow/handoff/views.tcl
	cp $(HANDOFF_SIGNOFF_TOP)/layout/final.v $(HANDOFF_TOP)/ascoli_mlsd.v
	$(call handoff_parasitics,$(HANDOFF_SIGNOFF_TOP),ascoli_mlsd,$(HANDOFF_TOP))
	$(foreach mode,$(HANDOFF_MODES),status=0; pids=; $(foreach corner,$(HANDOFF_CORNERS),$(call top_view,$(corner),$(mode))) \
		for pid in $$pids; do wait $$pid || status=1; done; [ $$status = 0 ] || exit 1;)
	grep -h '^top_model:' $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/views/$(mode)_$(corner).log))
	$(call handoff_sdc,ascoli_mlsd,$(HANDOFF_TOP_RESULTS)/6_final.odb,$(HANDOFF_SIGNOFF_TOP),\
		$(call HANDOFF_TOP_LIBS,slow),$(call HANDOFF_TOP_LIBS,fast),$(HANDOFF_TOP))

# the top's views read back against flat timing on the hand-off netlists and extraction
# Each mode and corner reads its late view for setup and its early view for
# hold, under the hand-off SDC with its port delays moved onto the clock
# ports. Bounds in ps on the shift of every port's slack from flat timing's
# (specification, "Hand-off views"): optimistic by at most VIEW_OPTIMISM,
# pessimistic by at most VIEW_PESSIMISM.
VIEW_OPTIMISM ?= 10
VIEW_PESSIMISM ?= 30
VIEW_CORNERS ?= $(HANDOFF_CORNERS)
VIEW_MODES ?= $(HANDOFF_MODES)
VIEW_WORK := $(HANDOFF_WORK)/top_view
# the extraction of a corner: minimum RC at fast, maximum RC at slow and typical
VIEW_RC = $(if $(filter fast,$(1)),rc_min,rc_max)
VIEW_FLAT_INPUTS = $(HANDOFF_TOP)/ascoli_mlsd.v $(HANDOFF_TILE)/mlsd_tile.v \
	$(foreach rc,rc_max rc_min,$(HANDOFF_TOP)/ascoli_mlsd_$(rc).spef $(HANDOFF_TILE)/mlsd_tile_$(rc).spef) \
	$(foreach mode,$(HANDOFF_MODES),constraints/ascoli_mlsd_$(mode).sdc) constraints/ascoli_mlsd_clocks.sdc \
	constraints/ascoli_mlsd_ports.sdc scripts/flat_session.tcl scripts/check_top_view.tcl

# flat_MODE_CORNER.txt
$(VIEW_WORK)/flat_%.txt: $(VIEW_FLAT_INPUTS)
	@mkdir -p $(VIEW_WORK)
	VIEW_SIDE=flat VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEW_TABLE=$@ FLAT_DESIGN=ascoli_mlsd FLAT_BLOCK=mlsd_tile \
		FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
		FLAT_LIBS='$(call HANDOFF_KIT_LIBS,$(word 2,$(subst _, ,$*)))' FLAT_NETLISTS='$(HANDOFF_TOP)/ascoli_mlsd.v $(HANDOFF_TILE)/mlsd_tile.v' \
		FLAT_SPEF=$(HANDOFF_TOP)/ascoli_mlsd_$(call VIEW_RC,$(word 2,$(subst _, ,$*))).spef \
		FLAT_BLOCK_SPEF=$(HANDOFF_TILE)/mlsd_tile_$(call VIEW_RC,$(word 2,$(subst _, ,$*))).spef \
		FLAT_SDC=constraints/ascoli_mlsd_$(word 1,$(subst _, ,$*)).sdc FLAT_REPORTS=$(VIEW_WORK)/flat \
		sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/check_top_view.tcl > $(VIEW_WORK)/flat_$*.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(VIEW_WORK)/flat_$*.log; exit 1; }
	@grep -E '^(flat|check_top_view|FAIL)' $(VIEW_WORK)/flat_$*.log

# $(1) mode, $(2) corner, $(3) late view, $(4) early view, $(5) work folder, $(6) log
define view_session
	VIEW_SIDE=view VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_TABLE=$(VIEW_WORK)/flat_$(1)_$(2).txt VIEW_DESIGN=ascoli_mlsd VIEW_WORK=$(5) \
		VIEW_NETLIST=$(HANDOFF_TOP)/ascoli_mlsd.v VIEW_LIBS='$(call HANDOFF_KIT_LIBS,$(2))' VIEW_LIB=$(3) VIEW_EARLY_LIB=$(4) \
		VIEW_SDC=$(HANDOFF_TOP)/ascoli_mlsd_$(1).sdc VIEW_OPTIMISM=$(VIEW_OPTIMISM) VIEW_PESSIMISM=$(VIEW_PESSIMISM) \
		sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/check_top_view.tcl > $(6) 2>&1
endef
VIEW_LATE = $(HANDOFF_TOP)/ascoli_mlsd_$(1)_$(2).lib
VIEW_EARLY = $(HANDOFF_TOP)/ascoli_mlsd_$(1)_$(2)_early.lib
view_pair = $(call view_session,$(1),$(2),$(call VIEW_LATE,$(1),$(2)),$(call VIEW_EARLY,$(1),$(2)),$(VIEW_WORK),$(VIEW_WORK)/view_$(1)_$(2).log)

check-top-view: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/flat_$(mode)_$(corner).txt))
	@status=0; \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_pair,$(mode),$(corner)) \
		|| status=1; grep -E '^(check_top_view|FAIL)|^Error' $(VIEW_WORK)/view_$(mode)_$(corner).log;)) \
	exit $$status

# Views that must fail: the slow corner's views read at the fast corner, as a
# session with both corners loaded would write them, and the late view read
# as the early one, which is what a single view per corner gave.
check-top-view-bad: $(VIEW_WORK)/flat_func_fast.txt $(VIEW_WORK)/flat_func_slow.txt
	@mkdir -p $(VIEW_WORK)/bad_corner $(VIEW_WORK)/bad_early
	@if $(call view_session,func,fast,$(call VIEW_LATE,func,slow),$(call VIEW_EARLY,func,slow),$(VIEW_WORK)/bad_corner,$(VIEW_WORK)/bad_corner/check.log); then \
		cat $(VIEW_WORK)/bad_corner/check.log; echo "check_top_view passed the slow views at the fast corner"; exit 1; fi; \
	grep -E '^(check_top_view|FAIL)' $(VIEW_WORK)/bad_corner/check.log | head -n 8; \
	grep -q '^FAIL check_top_view func fast: .* view slack .* beyond ' $(VIEW_WORK)/bad_corner/check.log && \
	echo "check_top_view failed on the slow views read at the fast corner, as it must"
	@if $(call view_session,func,slow,$(call VIEW_LATE,func,slow),$(call VIEW_LATE,func,slow),$(VIEW_WORK)/bad_early,$(VIEW_WORK)/bad_early/check.log); then \
		cat $(VIEW_WORK)/bad_early/check.log; echo "check_top_view passed the late view read for hold"; exit 1; fi; \
	grep -E '^(check_top_view|FAIL)' $(VIEW_WORK)/bad_early/check.log | head -n 8; \
	grep -q '^FAIL check_top_view func slow: .* hold: view slack .* optimistic beyond ' $(VIEW_WORK)/bad_early/check.log && \
	echo "check_top_view failed on the late view read for hold, as it must"

# a top whose tile is one shape short of the tile's own GDS
check-handoff-gds-bad:
	@mkdir -p $(HANDOFF_WORK)/gds_bad
	$(PYTHON_EXE) tests/cases/gds_tile_shape_removed.py $(HANDOFF_TILE_RESULTS)/6_final.gds $(HANDOFF_WORK)/gds_bad/top.gds
	@if $(PYTHON_EXE) flow/handoff/gds.py $(HANDOFF_CELLS) $(HANDOFF_WORK)/gds_bad/top.gds ascoli_mlsd $(HANDOFF_WORK)/gds_bad/out.gds \
		mlsd_tile=$(HANDOFF_TILE_RESULTS)/6_final.gds > $(HANDOFF_WORK)/gds_bad/check.log 2>&1; then \
		cat $(HANDOFF_WORK)/gds_bad/check.log; echo "gds.py passed tests/cases/gds_tile_shape_removed.py"; exit 1; fi; \
	cat $(HANDOFF_WORK)/gds_bad/check.log; \
	grep -q '^FAIL gds: mlsd_tile in .* differs from' $(HANDOFF_WORK)/gds_bad/check.log && \
	echo "gds.py failed on tests/cases/gds_tile_shape_removed.py, as it must"

# a top that draws one of its own straps twice
check-handoff-gds-repeat-bad:
	@mkdir -p $(HANDOFF_WORK)/gds_repeat_bad
	$(PYTHON_EXE) tests/cases/gds_top_shape_repeated.py $(HANDOFF_TILE_RESULTS)/6_final.gds $(HANDOFF_WORK)/gds_repeat_bad/top.gds
	@if $(PYTHON_EXE) flow/handoff/gds.py $(HANDOFF_CELLS) $(HANDOFF_WORK)/gds_repeat_bad/top.gds ascoli_mlsd \
		$(HANDOFF_WORK)/gds_repeat_bad/out.gds mlsd_tile=$(HANDOFF_TILE_RESULTS)/6_final.gds \
		> $(HANDOFF_WORK)/gds_repeat_bad/check.log 2>&1; then \
		cat $(HANDOFF_WORK)/gds_repeat_bad/check.log; echo "gds.py passed tests/cases/gds_top_shape_repeated.py"; exit 1; fi; \
	cat $(HANDOFF_WORK)/gds_repeat_bad/check.log; \
	grep -q '^FAIL gds: .* drawn more than once in .*[:,] 1 in ascoli_mlsd on 70/0' $(HANDOFF_WORK)/gds_repeat_bad/check.log && \
	echo "gds.py failed on tests/cases/gds_top_shape_repeated.py, as it must"

# an SDC that still sources a file and uses a variable
check-handoff-sdc-bad:
	@mkdir -p $(HANDOFF_WORK)
	@if tclsh flow/handoff/sdc_check.tcl tests/cases/handoff_sdc_sourced.sdc > $(HANDOFF_WORK)/sdc_bad.log 2>&1; then \
		cat $(HANDOFF_WORK)/sdc_bad.log; echo "sdc_check passed tests/cases/handoff_sdc_sourced.sdc"; exit 1; fi; \
	cat $(HANDOFF_WORK)/sdc_bad.log; \
	grep -q '^FAIL sdc_check .*sources a file' $(HANDOFF_WORK)/sdc_bad.log && \
	grep -q '^FAIL sdc_check .*holds a variable' $(HANDOFF_WORK)/sdc_bad.log && \
	echo "sdc_check failed on tests/cases/handoff_sdc_sourced.sdc, as it must"

# sizes and hashes, the runs and the commit
handoff-manifest:
	tclsh flow/handoff/manifest.tcl $(HANDOFF) \
		mlsd_tile=$(HANDOFF_TILE_RESULTS)/6_final.odb,$(HANDOFF_SIGNOFF_TILE) \
		ascoli_mlsd=$(HANDOFF_TOP_RESULTS)/6_final.odb,$(HANDOFF_SIGNOFF_TOP)
