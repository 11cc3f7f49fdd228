# Hand-off views

# The timing views and constraints follow the grade, so each grade has its
# own folder.
VIEW_DIR = build/handoff/$(GRADE_NAME)
VIEW_WORK = $(VIEW_DIR)/work
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FLOW_HOME ?= /opt/orfs/flow
VIEW_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEW_MODEL_SDC = $(VIEW_WORK)/$(TOP)_func_model.sdc
VIEW_CASE_DIR = $(VIEW_DIR)/case
VIEW_CASE = tests/cases/handoff_ports.v tests/cases/handoff_lib_without_spi_miso.lib

# Extract with OpenROAD, as sign-off does
# The router's own extractor also gives parasitics to the 50 bond-pad nets,
# which sign-off leaves without, and 2.3% more capacitance to the others.
# Port slack moved by up to 13 ps even without the bond-pad nets.
VIEW_EXTRACT_RUN = openroad -exit -no_init -no_splash -threads $(THREADS)

VIEWS = \
  $(VIEW_DIR)/$(TOP).v \
  $(VIEW_DIR)/$(TOP).gds \
  $(VIEW_DIR)/$(TOP).lef \
  $(VIEW_CORNERS:%=$(VIEW_DIR)/$(TOP)_%.lib) \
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

# Drop the driving cell from the functional constraints
# The timing models are written from this copy, so that every arc starts at
# the transition that the model's user applies rather than at the board's.
$(VIEW_MODEL_SDC): constraints/$(TOP)_func.sdc constraints/$(TOP)_board.sdc
	@mkdir -p $(@D)
	@echo "handoff: $@ without the board's driving cell"
	@awk -v board=constraints/$(TOP)_board.sdc \
	  '$$1 == "source" && $$2 == board {while ((getline line < board) > 0) if (line !~ /^ *(#|$$|set_driving_cell)/) print line; next} {print}' \
	  $< > $@
	@if grep -q 'set_driving_cell\|$(TOP)_board' $@; then echo "handoff: $@ still sets a driving cell"; rm $@; exit 1; fi

# Extract each corner, then read its parasitics back and model it
# Each corner has a session of its own for each step.
define corner_views
$(VIEW_WORK)/$(1).spef.sha: $(FINAL).odb scripts/write_parasitics.tcl flow/setup.tcl $(VIEW_RULES) FORCE
	$$(call stamp,$$^ $(FINAL).def,$$(VIEW_EXTRACT_RUN) $(1))

$(VIEW_DIR)/$(TOP)_$(1).spef: $(VIEW_WORK)/$(1).spef.sha
	@echo "handoff: $$@"
	@$$(call logged,RSS_IN=$(FINAL).def RSS_CORNER=$(1) RSS_RULES=$(VIEW_RULES) RSS_OUT=$$@ \
	  $$(VIEW_EXTRACT_RUN) scripts/write_parasitics.tcl,$(VIEW_WORK)/$(1).spef.log)
	@grep -h '^Parasitics: .*wrote' $(VIEW_WORK)/$(1).spef.log

$(VIEW_WORK)/$(1).sha: $(FINAL).odb $(VIEW_DIR)/$(TOP)_$(1).spef scripts/write_timing_views.tcl flow/setup.tcl \
    $(VIEW_MODEL_SDC) FORCE
	$$(call stamp,$$^,$$(PNR) $(1))

$(VIEW_DIR)/$(TOP)_$(1).lib: $(VIEW_WORK)/$(1).sha
	@echo "handoff: $$@"
	@$$(call logged,RSS_IN=$(FINAL).odb RSS_CORNER=$(1) RSS_SDC=$(VIEW_MODEL_SDC) RSS_SPEF=$(VIEW_DIR)/$(TOP)_$(1).spef \
	  RSS_OUT=$$@ $$(PNR_RUN) scripts/write_timing_views.tcl,$(VIEW_WORK)/$(1).log)
	@grep -h '^Views:\|^Found' $(VIEW_WORK)/$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(corner))))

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

# Show that a timing model without spi_miso fails
handoff-case: scripts/check_views.py $(VIEW_CASE)
	@mkdir -p $(VIEW_CASE_DIR)
	@echo "handoff: $(lastword $(VIEW_CASE)) must fail"
	@if python3 scripts/check_views.py --top $(TOP) $(VIEW_CASE) > $(VIEW_CASE_DIR)/check.log 2>&1; then \
	  cat $(VIEW_CASE_DIR)/check.log; \
	  echo "handoff: the case passed, so the check does not see a missing port"; exit 1; \
	fi
	@cat $(VIEW_CASE_DIR)/check.log
	@grep -q 'FAIL handoff_lib_without_spi_miso.lib: missing ports (1): spi_miso$$' $(VIEW_CASE_DIR)/check.log
	@echo "handoff: the case failed as it must"

# Compare the views with sign-off, port by port
# SIGNOFF_RUN_DIR must hold a whole sign-off run of the same layout and grade. The span
# outputs get back the clock reconvergence credit that sign-off gives their
# common core_clk path, because a Liberty arc cannot carry it. The tolerance
# covers the slow corner, where the model puts the forwarded clock about
# 15 ps later than the routed layout does.
COMPARE_DIR = $(VIEW_DIR)/compare
COMPARE_SIGNOFF = $(SIGNOFF_RUN_DIR)
COMPARE_TOLERANCE = 0.025
COMPARE_RUN = python3 scripts/compare_views.py --signoff $(COMPARE_SIGNOFF) --mode func --tolerance $(COMPARE_TOLERANCE)
COMPARE_CASE = tests/cases/handoff_compare_slow.tsv
COMPARE_CASE_DIR = $(VIEW_DIR)/compare_case

$(COMPARE_DIR)/%.tsv: $(VIEW_DIR)/$(TOP)_%.lib scripts/time_views.tcl flow/setup.tcl $(SDC)
	@mkdir -p $(@D)
	@echo "handoff-compare: $@"
	@$(call logged,RSS_CORNER=$* RSS_LIBERTY=$< RSS_SDC=constraints/$(TOP)_func.sdc RSS_TOP=$(COMPARE_DIR)/$*_top.v \
	  RSS_OUT=$@ $(PNR_RUN) scripts/time_views.tcl,$(COMPARE_DIR)/$*.log)
	@grep -h '^Top:' $(COMPARE_DIR)/$*.log

handoff-compare: $(VIEW_CORNERS:%=$(COMPARE_DIR)/%.tsv) scripts/compare_views.py
	@echo "handoff-compare: views against $(COMPARE_SIGNOFF)"
	@$(COMPARE_RUN) --out $(VIEW_DIR)/compare.txt \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(COMPARE_DIR)/$(corner).tsv $(VIEW_DIR)/$(TOP)_$(corner).spef)

# Show that broken slow views fail
# The case is the slow corner's port slacks with span_valid taken out and the
# setup slack of fig_data[3] 50 ps higher, read with the typical parasitics,
# whose wires are 12% lighter than sign-off's slow ones.
handoff-compare-case: scripts/compare_views.py $(COMPARE_CASE) $(VIEW_DIR)/$(TOP)_typ_1p20V_25C.spef
	@mkdir -p $(COMPARE_CASE_DIR)
	@echo "handoff-compare: $(COMPARE_CASE) must fail"
	@if $(COMPARE_RUN) --out $(COMPARE_CASE_DIR)/compare.txt \
	    --corner slow_1p08V_125C $(COMPARE_CASE) $(VIEW_DIR)/$(TOP)_typ_1p20V_25C.spef > $(COMPARE_CASE_DIR)/compare.log 2>&1; then \
	  cat $(COMPARE_CASE_DIR)/compare.log; \
	  echo "handoff-compare: the case passed, so the comparison misses a broken view"; exit 1; \
	fi
	@cat $(COMPARE_CASE_DIR)/compare.log
	@for expected in 'FAIL slow_1p08V_125C: wire capacitance' 'FAIL slow_1p08V_125C fig_data\[3\] max fig_clk' \
	    'FAIL slow_1p08V_125C span_valid max span_clk: no views slack' 'FAIL slow_1p08V_125C span_valid min span_clk: no views slack'; do \
	  grep -q "^compare: $$expected" $(COMPARE_CASE_DIR)/compare.log || { echo "handoff-compare: no line for: $$expected"; exit 1; }; \
	done
	@echo "handoff-compare: the case failed as it must"
