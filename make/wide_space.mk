# Wide-line TopMetal2 spacing

# Inputs
# The kit's rule TM2.bR keeps 5 um between TopMetal2 lines where one is over
# 5 um wide and they run side by side for over 50 um. The kit's deck, which
# sign-off runs, finds no marker even on this step's case, so the step
# measures the rule itself on the last stage's GDS and fails on any marker.
WIDE_SPACE_DIR = build/checks/wide_space
WIDE_SPACE_GDS ?= $(FINAL).gds
WIDE_SPACE_CASE = tests/cases/wide_space_pairs.py
WIDE_SPACE_TIMEOUT = 1800
wide_space_run = timeout $(WIDE_SPACE_TIMEOUT) $(KLAYOUT) -zz -r scripts/wide_space.py -rd gds=$(1) -rd top=rss_chip

.PHONY: check-wide-space check-wide-space-case

check-wide-space:
	@mkdir -p $(WIDE_SPACE_DIR)
	@echo "wide-space: $(WIDE_SPACE_GDS)"
	@$(call wide_space_run,$(WIDE_SPACE_GDS)) 2>&1 | tee $(WIDE_SPACE_DIR)/summary.txt

# Show that a pair too close fails
# Of the case's three pairs only the one 6 um wide and 4 um apart may give
# a marker.
check-wide-space-case: $(WIDE_SPACE_CASE) scripts/wide_space.py
	@rm -rf $(WIDE_SPACE_DIR)/case
	@mkdir -p $(WIDE_SPACE_DIR)/case
	@echo "wide-space: $(WIDE_SPACE_CASE) must fail"
	@$(call logged,$(KLAYOUT) -zz -r $(WIDE_SPACE_CASE) -rd output=$(WIDE_SPACE_DIR)/case/pairs.gds,$(WIDE_SPACE_DIR)/case/pairs.log)
	@if $(call wide_space_run,$(WIDE_SPACE_DIR)/case/pairs.gds) > $(WIDE_SPACE_DIR)/case/check.log 2>&1; then \
	  cat $(WIDE_SPACE_DIR)/case/check.log; echo "wide-space: the case passed, so a close pair goes unseen"; exit 1; \
	fi
	@grep -h '^FAIL TM2.bR: 1 marker at (50.00, 8.00)$$' $(WIDE_SPACE_DIR)/case/check.log \
	  || { cat $(WIDE_SPACE_DIR)/case/check.log; echo "wide-space: the case did not give its one marker"; exit 1; }
	@echo "wide-space: the case failed as it must"
