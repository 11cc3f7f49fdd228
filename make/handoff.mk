# Hand-off views

# The timing views and constraints follow the grade, so each grade has its
# own folder.
VIEW_DIR = build/handoff/$(GRADE_NAME)
VIEW_WORK = $(VIEW_DIR)/work
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = $(MODES)
FLOW_HOME ?= /opt/orfs/flow
VIEW_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEW_CASE_DIR = $(VIEW_DIR)/case
VIEW_CASE = tests/cases/handoff_ports.v tests/cases/handoff_lib_without_spi_miso.lib
VIEW_SCRIPTS = scripts/write_timing_views.tcl scripts/view_corners.tcl flow/setup.tcl
model_sdc = $(VIEW_WORK)/$(TOP)_$(1)_model.sdc
bounds = $(VIEW_WORK)/$(1)_$(2).bounds.tsv

# Extract with OpenROAD, as sign-off does
# The router's own extractor also gives parasitics to the 50 bond-pad nets,
# which sign-off leaves without, and 2.3% more capacitance to the others.
# Port slack moved by up to 13 ps even without the bond-pad nets.
VIEW_EXTRACT_RUN = openroad -exit -no_init -no_splash -threads $(THREADS)

VIEWS = \
  $(VIEW_DIR)/$(TOP).v \
  $(VIEW_DIR)/$(TOP).gds \
  $(VIEW_DIR)/$(TOP).lef \
  $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEW_DIR)/$(TOP)_$(mode)_%.lib)) \
  $(VIEW_CORNERS:%=$(VIEW_DIR)/$(TOP)_%.spef) \
  $(MODES:%=$(VIEW_DIR)/$(TOP)_%.sdc)

.PHONY: handoff handoff-case handoff-compare handoff-compare-case

handoff: $(VIEW_DIR)/checked
	@ls -l $(VIEWS) | awk '{printf "handoff: %12d  %s\n", $$5, $$9}'

# Copy the GDS with seal ring and fill
$(VIEW_DIR)/$(TOP).gds: $(FINAL).gds
	@mkdir -p $(@D)
	@echo "handoff: $@"
	@cp $< $@

# Write the abstract and the netlist
$(VIEW_WORK)/abstract.sha: $(FINAL).odb scripts/write_abstract.tcl flow/setup.tcl FORCE
	$(call stamp,$^,$(PNR))

$(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v &: $(VIEW_WORK)/abstract.sha
	@echo "handoff: $(VIEW_DIR)/$(TOP).lef and $(TOP).v"
	@$(call logged,RSS_IN=$(FINAL).odb RSS_OUT=$(VIEW_DIR)/$(TOP) $(PNR_RUN) scripts/write_abstract.tcl,$(VIEW_WORK)/abstract.log)
	@grep -h '^Abstract:' $(VIEW_WORK)/abstract.log

# Drop the driving cell from each mode's constraints
# The timing models are written from this copy, so that every arc starts at
# the transition that the model's user applies rather than at the board's.
$(VIEW_WORK)/$(TOP)_%_model.sdc: constraints/$(TOP)_%.sdc $(SDC) scripts/model_constraints.py
	@mkdir -p $(@D)
	@echo "handoff: $@ without the board's driving cell"
	@python3 scripts/model_constraints.py $< --out $@

# Extract each corner
define corner_parasitics
$(VIEW_WORK)/$(1).spef.sha: $(FINAL).odb scripts/write_parasitics.tcl flow/setup.tcl $(VIEW_RULES) FORCE
	$$(call stamp,$$^ $(FINAL).def,$$(VIEW_EXTRACT_RUN) $(1))

$(VIEW_DIR)/$(TOP)_$(1).spef: $(VIEW_WORK)/$(1).spef.sha
	@echo "handoff: $$@"
	@$$(call logged,RSS_IN=$(FINAL).def RSS_CORNER=$(1) RSS_RULES=$(VIEW_RULES) RSS_OUT=$$@ \
	  $$(VIEW_EXTRACT_RUN) scripts/write_parasitics.tcl,$(VIEW_WORK)/$(1).spef.log)
	@grep -h '^Parasitics: .*wrote' $(VIEW_WORK)/$(1).spef.log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_parasitics,$(corner))))

# Read each corner's parasitics back and model each mode
# Each mode and corner has a session of its own. The session also writes the
# bounds that ignore clock latency, which the comparison needs.
define mode_views
$(VIEW_WORK)/$(1)_$(2).sha: $(FINAL).odb $(VIEW_DIR)/$(TOP)_$(2).spef $(VIEW_SCRIPTS) \
    $(call model_sdc,$(1)) constraints/$(TOP)_board.sdc FORCE
	$$(call stamp,$$^,$$(PNR) $(1) $(2))

$(VIEW_DIR)/$(TOP)_$(1)_$(2).lib $(call bounds,$(1),$(2)) &: $(VIEW_WORK)/$(1)_$(2).sha
	@echo "handoff: $(VIEW_DIR)/$(TOP)_$(1)_$(2).lib"
	@$$(call logged,RSS_IN=$(FINAL).odb RSS_MODE=$(1) RSS_CORNER=$(2) RSS_SDC=$(call model_sdc,$(1)) \
	  RSS_SPEF=$(VIEW_DIR)/$(TOP)_$(2).spef RSS_BOARD_SDC=constraints/$(TOP)_board.sdc \
	  RSS_OUT=$(VIEW_DIR)/$(TOP)_$(1)_$(2).lib RSS_BOUNDS=$(call bounds,$(1),$(2)) \
	  $$(PNR_RUN) scripts/write_timing_views.tcl,$(VIEW_WORK)/$(1)_$(2).log)
	@grep -h '^Views: .*\(worst\|wrote\)\|^Found' $(VIEW_WORK)/$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call mode_views,$(mode),$(corner)))))

# Write each mode's constraints
define mode_constraints
$(VIEW_WORK)/$(1).sdc.sha: $(FINAL).odb scripts/write_constraints.tcl flow/setup.tcl $$(SDC) FORCE
	$$(call stamp,$$^,$$(PNR) $(1))

$(VIEW_DIR)/$(TOP)_$(1).sdc: $(VIEW_WORK)/$(1).sdc.sha
	@echo "handoff: $$@"
	@$$(call logged,RSS_IN=$(FINAL).odb RSS_SDC=constraints/$(TOP)_$(1).sdc RSS_OUT=$$@ \
	  $$(PNR_RUN) scripts/write_constraints.tcl,$(VIEW_WORK)/$(1).sdc.log)
endef
$(foreach mode,$(MODES),$(eval $(call mode_constraints,$(mode))))

# Check every view against the netlist's ports
$(VIEW_DIR)/checked: $(VIEWS) scripts/check_views.py
	@echo "handoff: checking $(words $(VIEWS)) views"
	@python3 scripts/check_views.py --top $(TOP) $(VIEWS) | tee $(VIEW_WORK)/check.log
	@touch $@

# Show that a timing model without spi_miso fails, and that a mode's
# constraints without a driving cell to drop fail
MODEL_SDC_CASE = tests/cases/handoff_mode_without_board.sdc

handoff-case: scripts/check_views.py scripts/model_constraints.py $(VIEW_CASE) $(MODEL_SDC_CASE)
	@mkdir -p $(VIEW_CASE_DIR)
	@echo "handoff: $(lastword $(VIEW_CASE)) must fail"
	@if python3 scripts/check_views.py --top $(TOP) $(VIEW_CASE) > $(VIEW_CASE_DIR)/check.log 2>&1; then \
	  cat $(VIEW_CASE_DIR)/check.log; \
	  echo "handoff: the case passed, so the check does not see a missing port"; exit 1; \
	fi
	@cat $(VIEW_CASE_DIR)/check.log
	@grep -q 'FAIL handoff_lib_without_spi_miso.lib: missing ports (1): spi_miso$$' $(VIEW_CASE_DIR)/check.log
	@echo "handoff: $(MODEL_SDC_CASE) must fail"
	@if python3 scripts/model_constraints.py $(MODEL_SDC_CASE) --out $(VIEW_CASE_DIR)/model.sdc > $(VIEW_CASE_DIR)/model.log 2>&1; then \
	  cat $(VIEW_CASE_DIR)/model.log; \
	  echo "handoff: the case passed, so a model could keep the board's drive"; exit 1; \
	fi
	@cat $(VIEW_CASE_DIR)/model.log
	@grep -q 'FAIL $(MODEL_SDC_CASE): no set_driving_cell to leave out$$' $(VIEW_CASE_DIR)/model.log
	@echo "handoff: the cases failed as they must"

# Compare the views with sign-off, port by port
# SIGNOFF_RUN_DIR must hold a whole sign-off run of the same layout and grade,
# with every mode. The span outputs get back the clock reconvergence credit
# that sign-off gives their common core_clk path, because a Liberty arc cannot
# carry it. Checks under a bound that ignores clock latency lose the latency
# that the model's arc carries. The tolerance covers the slow corner, where the
# model puts the forwarded clock about 15 ps later than the routed layout does.
COMPARE_DIR = $(VIEW_DIR)/compare
COMPARE_SIGNOFF = $(SIGNOFF_RUN_DIR)
COMPARE_TOLERANCE = 0.025
COMPARE_RUN = python3 scripts/compare_views.py --signoff $(COMPARE_SIGNOFF) --tolerance $(COMPARE_TOLERANCE)
compare_corners = $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(COMPARE_DIR)/$(1)_$(corner).tsv \
  $(call bounds,$(1),$(corner)) $(VIEW_DIR)/$(TOP)_$(corner).spef)

define mode_compare
$(COMPARE_DIR)/$(1)_$(2).tsv: $(VIEW_DIR)/$(TOP)_$(1)_$(2).lib scripts/time_views.tcl flow/setup.tcl $(SDC)
	@mkdir -p $$(@D)
	@echo "handoff-compare: $$@"
	@$$(call logged,RSS_MODE=$(1) RSS_CORNER=$(2) RSS_LIBERTY=$$< RSS_SDC=constraints/$(TOP)_$(1).sdc \
	  RSS_TOP=$(COMPARE_DIR)/$(1)_$(2)_top.v RSS_OUT=$$@ $$(PNR_RUN) scripts/time_views.tcl,$(COMPARE_DIR)/$(1)_$(2).log)
	@grep -h '^Top:' $(COMPARE_DIR)/$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call mode_compare,$(mode),$(corner)))))

# Compare every mode, and fail after the last if any failed
handoff-compare: $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(COMPARE_DIR)/$(mode)_%.tsv)) scripts/compare_views.py
	@echo "handoff-compare: views against $(COMPARE_SIGNOFF)"
	@failed=""; \
	$(foreach mode,$(VIEW_MODES),echo "handoff-compare: mode $(mode)"; \
	  $(COMPARE_RUN) --mode $(mode) --out $(VIEW_DIR)/compare_$(mode).txt $(call compare_corners,$(mode)) \
	    || failed="$$failed $(mode)";) \
	if [ -n "$$failed" ]; then echo "handoff-compare: FAIL in mode$$failed"; exit 1; fi; \
	echo "handoff-compare: PASS in every mode"

# Show that broken views fail
# The cases are made from this build's own slow views, so that they break
# the same checks on any layout. The functional case has span_valid taken
# out and the setup slack of fig_data[3] 100 ps higher, and is read with the
# typical parasitics, whose wires are 12% lighter than sign-off's slow ones.
# The scan shift case has span_data[0]'s hold slack 100 ps lower,
# fig_data[7]'s setup taken out and a check on test_mode, which case
# analysis holds. The bounds case has line_sync taken out of the functional
# bounds, so that its arc keeps the clock latency and its bond pad end is
# unexplained. Fixed tables of an earlier layout served before, and on a new
# layout their own differences hid the one that a case asks for.
COMPARE_CASE_DIR = $(VIEW_DIR)/compare_case
COMPARE_CASE = $(COMPARE_CASE_DIR)/func_broken.tsv
COMPARE_SHIFT_CASE = $(COMPARE_CASE_DIR)/shift_broken.tsv
COMPARE_CASE_SLOW = $(call bounds,func,slow_1p08V_125C)
COMPARE_CASE_SHIFT_SLOW = $(call bounds,shift,slow_1p08V_125C)
case_table = awk -F'\t' -v OFS='\t' '$(1) $$1 == "slack" {print; count++} END {print "end", count}'

$(COMPARE_CASE): $(COMPARE_DIR)/func_slow_1p08V_125C.tsv
	@mkdir -p $(@D)
	@$(call case_table,$$2 == "span_valid" {next} $$2 == "fig_data[3]" && $$3 == "max" && $$4 == "fig_clk" {$$5 += 0.1}) $< > $@

$(COMPARE_SHIFT_CASE): $(COMPARE_DIR)/shift_slow_1p08V_125C.tsv
	@mkdir -p $(@D)
	@$(call case_table,$$2 == "fig_data[7]" && $$3 == "max" {next} $$2 == "span_data[0]" && $$3 == "min" {$$5 -= 0.1} $$2 == "fig_data[0]" && $$3 == "max" {print; $$2 = "test_mode"; count++}) $< > $@

handoff-compare-case: scripts/compare_views.py $(COMPARE_CASE) $(COMPARE_SHIFT_CASE) $(VIEW_DIR)/$(TOP)_typ_1p20V_25C.spef \
    $(VIEW_DIR)/$(TOP)_slow_1p08V_125C.spef $(COMPARE_DIR)/func_slow_1p08V_125C.tsv $(COMPARE_CASE_SLOW) $(COMPARE_CASE_SHIFT_SLOW)
	@mkdir -p $(COMPARE_CASE_DIR)
	@awk -F'\t' '$$1 == "bound" && $$2 != "line_sync" {print; count++} END {print "end\t" count}' \
	  $(COMPARE_CASE_SLOW) > $(COMPARE_CASE_DIR)/bounds_without_line_sync.tsv
	@failed=""; \
	for case in func shift bounds; do \
	  case $$case in \
	    func) arguments="--mode func --corner slow_1p08V_125C $(COMPARE_CASE) $(COMPARE_CASE_SLOW) $(VIEW_DIR)/$(TOP)_typ_1p20V_25C.spef"; \
	      expected="FAIL func slow_1p08V_125C wire capacitance|FAIL func slow_1p08V_125C fig_data\[3\] max fig_clk|FAIL func slow_1p08V_125C span_valid max \*: no views slack|FAIL func slow_1p08V_125C span_valid min \*: no views slack";; \
	    shift) arguments="--mode shift --corner slow_1p08V_125C $(COMPARE_SHIFT_CASE) $(COMPARE_CASE_SHIFT_SLOW) $(VIEW_DIR)/$(TOP)_slow_1p08V_125C.spef"; \
	      expected="FAIL shift slow_1p08V_125C span_data\[0\] min core_clk|FAIL shift slow_1p08V_125C fig_data\[7\] max core_clk: no views slack|FAIL shift slow_1p08V_125C test_mode is left out";; \
	    bounds) arguments="--mode func --corner slow_1p08V_125C $(COMPARE_DIR)/func_slow_1p08V_125C.tsv $(COMPARE_CASE_DIR)/bounds_without_line_sync.tsv $(VIEW_DIR)/$(TOP)_slow_1p08V_125C.spef"; \
	      expected="FAIL func slow_1p08V_125C line_sync max core_clk|FAIL func slow_1p08V_125C line_sync max: sign-off ends without a clock";; \
	  esac; \
	  echo "handoff-compare: the $$case case must fail"; \
	  if $(COMPARE_RUN) $$arguments --out $(COMPARE_CASE_DIR)/$$case.txt > $(COMPARE_CASE_DIR)/$$case.log 2>&1; then \
	    cat $(COMPARE_CASE_DIR)/$$case.log; \
	    echo "handoff-compare: the $$case case passed, so the comparison misses a broken view"; failed="$$failed $$case"; continue; \
	  fi; \
	  cat $(COMPARE_CASE_DIR)/$$case.log; \
	  IFS='|'; for line in $$expected; do \
	    grep -q "^compare: $$line" $(COMPARE_CASE_DIR)/$$case.log || { echo "handoff-compare: no line for: $$line"; failed="$$failed $$case"; }; \
	  done; unset IFS; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-compare: cases that did not fail as they must:$$failed"; exit 1; fi; \
	echo "handoff-compare: the cases failed as they must"

# Trace the spi_cs_n removal check in both timers
# The router's timer and OpenROAD's, which sign-off runs, time the same check
# flat on the final DEF and the views' parasitics. OpenROAD then times it
# again with the router's slews at the cells that have an input held
# constant. This is a measurement, not a check, so it has no case.
TRACE_DIR = $(VIEW_DIR)/trace
TRACE_PORT = spi_cs_n
TRACE_SIDE = min
TRACE_RUN = RSS_DEF=$(FINAL).def RSS_SDC=constraints/$(TOP)_func.sdc RSS_PORT=$(TRACE_PORT) RSS_SIDE=$(TRACE_SIDE)
.PHONY: handoff-trace

handoff-trace: $(VIEW_CORNERS:%=$(VIEW_DIR)/$(TOP)_%.spef) scripts/trace_port_check.tcl scripts/view_corners.tcl
	@mkdir -p $(TRACE_DIR)
	@for corner in $(VIEW_CORNERS); do \
	  common="$(TRACE_RUN) RSS_CORNER=$$corner RSS_SPEF=$(VIEW_DIR)/$(TOP)_$$corner.spef"; \
	  echo "handoff-trace: $$corner, router"; \
	  $(call logged,env $$common RSS_TIMER=router RSS_OUT=$(TRACE_DIR)/$${corner}_router.rpt \
	    $(PNR_RUN) scripts/trace_port_check.tcl,$(TRACE_DIR)/$${corner}_router.log); \
	  slews=$$(awk '$$1 == "Trace:" && $$3 == "slew" {print $$4, $$5, $$6, $$7}' $(TRACE_DIR)/$${corner}_router.log | tr '\n' ' '); \
	  echo "handoff-trace: $$corner, OpenROAD"; \
	  $(call logged,env $$common RSS_TIMER=openroad RSS_OUT=$(TRACE_DIR)/$${corner}_openroad.rpt \
	    $(VIEW_EXTRACT_RUN) scripts/trace_port_check.tcl,$(TRACE_DIR)/$${corner}_openroad.log); \
	  echo "handoff-trace: $$corner, OpenROAD with the router's slews"; \
	  $(call logged,env $$common RSS_TIMER=openroad_router_slews RSS_SLEWS="$$slews" \
	    RSS_OUT=$(TRACE_DIR)/$${corner}_openroad_router_slews.rpt \
	    $(VIEW_EXTRACT_RUN) scripts/trace_port_check.tcl,$(TRACE_DIR)/$${corner}_openroad_router_slews.log); \
	  grep -h '^Trace: .*\(held\|slack\)' $(TRACE_DIR)/$${corner}_router.log $(TRACE_DIR)/$${corner}_openroad.log \
	    $(TRACE_DIR)/$${corner}_openroad_router_slews.log; \
	done
