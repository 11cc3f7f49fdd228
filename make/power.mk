# Power breakdown

# Inputs
# The breakdown prices the layout that the grade's last sign-off run judged,
# with that run's workload, in the open timer that sign-off uses. The
# functional run's figure is the total that the breakdown must meet.
BREAKDOWN_DIR = build/power/$(GRADE_NAME)
BREAKDOWN_RUN = openroad -exit -no_init -no_splash -threads $(THREADS)
BREAKDOWN_SIGNOFF = $(SIGNOFF_RUN_DIR)
BREAKDOWN_CASE = tests/cases/power_breakdown_short
clock_mhz_of = $(shell python3 -c "print(round(1000 / $(1), 3))")

.PHONY: power-breakdown power-breakdown-case

power-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	@echo "power-breakdown: $(BREAKDOWN_SIGNOFF)/power"
	@$(call logged,RSS_POWER_DIR=$(BREAKDOWN_SIGNOFF)/power RSS_OUT=$(BREAKDOWN_DIR)/instances.tsv \
	  $(BREAKDOWN_RUN) scripts/power_breakdown.tcl,$(BREAKDOWN_DIR)/instances.log)
	@python3 scripts/power_breakdown.py --instances $(BREAKDOWN_DIR)/instances.tsv \
	  --activity $(BREAKDOWN_SIGNOFF)/activity/activity.tcl --clock-mhz $(call clock_mhz_of,$(RSS_CORE_PERIOD)) \
	  --total-mw $$(python3 -c "import json; print(json.load(open('$(BREAKDOWN_SIGNOFF)/report.json'))['checks']['power']['figures']['power_mw']['value'])") \
	  | tee $(BREAKDOWN_DIR)/breakdown.txt

# Show that a table short of instances fails
# The case holds 42 rows of run 23's table at 116 MHz, with their
# registers' activity, against that run's whole figure.
power-breakdown-case: $(BREAKDOWN_CASE)/instances.tsv $(BREAKDOWN_CASE)/activity.tcl
	@mkdir -p $(BREAKDOWN_DIR)
	@echo "power-breakdown: $(BREAKDOWN_CASE) must fail"
	@if python3 scripts/power_breakdown.py --instances $(BREAKDOWN_CASE)/instances.tsv \
	    --activity $(BREAKDOWN_CASE)/activity.tcl --clock-mhz $(call clock_mhz_of,$(RSS_CORE_PERIOD)) \
	    --total-mw 52.757 > $(BREAKDOWN_DIR)/case.log 2>&1; then \
	  cat $(BREAKDOWN_DIR)/case.log; echo "power-breakdown: the case passed, so a short table goes unseen"; exit 1; \
	fi
	@grep -h '^FAIL .* more than 1% from sign-off' $(BREAKDOWN_DIR)/case.log
	@echo "power-breakdown: the case failed as it must"
