# Clear-arc paths of the soft resets

# Inputs
# The check reads the routed base and its slow extraction in build/flow, and
# times it at the grade's core period with clear arcs enabled.
RESET_ARCS_DIR = build/reset_arcs/$(GRADE_NAME)
RESET_ARCS_LAYOUT = $(BASE)
RESET_ARCS_RUN = openroad -exit -no_init -no_splash -threads $(THREADS)
reset_arcs_env = RSS_LAYOUT=$(RESET_ARCS_LAYOUT) RSS_OUT=$(1)/report.txt RSS_CORE_PERIOD=$(RSS_CORE_PERIOD)
reset_arcs_lines = grep -h '^Reset .* endpoints outside\|^Clamp detection\|^PASS\|^FAIL' $(1)/run.log || true

.PHONY: reset-arcs reset-arcs-case

# Check every soft reset
# The step fails unless the script ends on its PASS line.
reset-arcs:
	@mkdir -p $(RESET_ARCS_DIR)
	@echo "reset-arcs: $(RESET_ARCS_LAYOUT).def at $(RSS_CORE_PERIOD) ns"
	@status=0; $(call reset_arcs_env,$(RESET_ARCS_DIR)) $(RESET_ARCS_RUN) scripts/reset_arcs.tcl \
	  > $(RESET_ARCS_DIR)/run.log 2>&1 || status=$$?; \
	  $(call reset_arcs_lines,$(RESET_ARCS_DIR)); \
	  if [ $$status != 0 ] || ! grep -q '^PASS' $(RESET_ARCS_DIR)/run.log; then \
	    echo "reset-arcs: failed, see $(RESET_ARCS_DIR)/report.txt"; exit 1; \
	  fi

# Show that a clamped endpoint counts once clamp detection is off
# Every endpoint that fails through a clear arc and is clamped then counts as
# unclamped, so the check must give its FAIL verdict on the real layout.
reset-arcs-case:
	@mkdir -p $(RESET_ARCS_DIR)/case
	@echo "reset-arcs: $(RESET_ARCS_LAYOUT).def with clamp detection off must fail"
	@if $(call reset_arcs_env,$(RESET_ARCS_DIR)/case) RSS_NO_CLAMP=1 $(RESET_ARCS_RUN) scripts/reset_arcs.tcl \
	    > $(RESET_ARCS_DIR)/case/run.log 2>&1; then \
	  $(call reset_arcs_lines,$(RESET_ARCS_DIR)/case); \
	  echo "reset-arcs: the case passed, so an unclamped endpoint goes unseen"; exit 1; \
	fi
	@grep -h '^Clamp detection is off' $(RESET_ARCS_DIR)/case/run.log
	@grep -h '^FAIL [1-9][0-9]* of [0-9]* endpoints take a soft reset.s clear arc unclamped' $(RESET_ARCS_DIR)/case/run.log \
	  || { tail -n 20 $(RESET_ARCS_DIR)/case/run.log; echo "reset-arcs: the case failed, but not on unclamped endpoints"; exit 1; }
	@echo "reset-arcs: the case failed as it must"
