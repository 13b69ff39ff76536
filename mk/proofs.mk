PROOF_DIR ?= build/checks/proofs

# a copy of the RTL with a patch from tests/cases
define patched_rtl
	@rm -rf $(PROOF_DIR)/$(1)
	@mkdir -p $(PROOF_DIR)/$(1)
	cp -r rtl $(PROOF_DIR)/$(1)/rtl
	patch -s -p1 -d $(PROOF_DIR)/$(1) < tests/cases/$(1).patch
endef

# arm control and tap adaptation against the copy $(1), sby task $(2)
# Any end of sby's log but $(3) fails, a time-out or an undecided proof included.
define tap_adapt_equiv
	@PROOF_RTL=$(PROOF_DIR)/$(1)/rtl sby -f -d $(PROOF_DIR)/$(1)/$(2) scripts/tap_adapt_equiv.sby $(2) \
		> $(PROOF_DIR)/$(1)/$(2).log 2>&1; \
	grep -E 'summary: (engine|counterexample|  failed|successful)|DONE' $(PROOF_DIR)/$(1)/$(2).log; \
	if ! grep -q 'DONE ($(3), rc=' $(PROOF_DIR)/$(1)/$(2).log; then \
		echo "FAIL tap_adapt_equiv: $(2) on tests/cases/$(1).patch did not end in $(3)"; exit 1; fi
endef

.PHONY: check-period-count-proof check-period-count-proof-bad

# period_count without its core reset, the top's surviving mutant
check-period-count-proof:
	$(call patched_rtl,period_count_no_core_reset)
	$(call tap_adapt_equiv,period_count_no_core_reset,prove,PASS)
	@echo "tap_adapt_equiv: tests/cases/period_count_no_core_reset.patch changes no output"

# tap_base without its core reset keeps the tap through a core reset, so the
# proof must fail, and a short search must find the tap differing at the pins
check-period-count-proof-bad:
	$(call patched_rtl,tap_base_no_core_reset)
	$(call tap_adapt_equiv,tap_base_no_core_reset,prove,FAIL)
	$(call tap_adapt_equiv,tap_base_no_core_reset,pins,FAIL)
	@echo "tap_adapt_equiv failed on tests/cases/tap_base_no_core_reset.patch, as it must"
