# Metal-only ECO of the routed base

ECO_LISTS ?= $(sort $(wildcard eco/[0-9]*.eco eco/[0-9]*.tcl))
ECO_PARASITICS = $(FLOW_DIR)/eco_parasitics
ECO_CORNERS = slow_1p08V_125C fast_1p32V_m40C
ECO_SPEF = $(ECO_CORNERS:%=$(ECO_PARASITICS)/%.spef)
ECO_RULES = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/rcx_patterns.rules
ECO_EXTRACT_RUN = openroad -exit -no_init -no_splash -threads $(THREADS)
ECO_CASES = $(sort $(wildcard tests/cases/eco_*.eco tests/cases/eco_*.tcl))
ECO_CASE_DIR = $(FLOW_DIR)/eco_case
ECO_ENV = $(FLOW_ENV) RSS_IN=$(BASE).odb RSS_PARASITICS=$(ECO_PARASITICS)

.PHONY: eco eco-case

eco: $(ECO_STAGE).gds

# Extract the base at each corner, as sign-off does
define eco_parasitics
$(ECO_PARASITICS)/$(1).sha: $(BASE).odb scripts/write_parasitics.tcl flow/setup.tcl $(ECO_RULES) FORCE
	$$(call stamp,$$^ $(BASE).def,$$(ECO_EXTRACT_RUN) $(1))

$(ECO_PARASITICS)/$(1).spef: $(ECO_PARASITICS)/$(1).sha
	@echo "eco: $$@"
	@$$(call logged,RSS_IN=$(BASE).def RSS_CORNER=$(1) RSS_RULES=$(ECO_RULES) RSS_OUT=$$@ \
	  $$(ECO_EXTRACT_RUN) scripts/write_parasitics.tcl,$(ECO_PARASITICS)/$(1).log)
endef
$(foreach corner,$(ECO_CORNERS),$(eval $(call eco_parasitics,$(corner))))

# Apply the change lists to the base
$(ECO_STAGE).sha: $(BASE).odb flow/7_eco.tcl $(FLOW_SHARED) $(FLOW_EXTRACTION) $(SDC) $(ECO_LISTS) $(ECO_SPEF) FORCE
	$(call stamp,$^,$(PNR_RUN) $(FLOW_ENV) $(ECO_LISTS))

$(ECO_STAGE).odb: $(ECO_STAGE).sha
	@$(layout_kept)echo "eco: $@ from $(words $(ECO_LISTS)) change lists"
	@rm -rf $(ECO_STAGE).partial
	@mkdir -p $(ECO_STAGE).partial
	@$(call logged,$(ECO_ENV) RSS_OUT=$(ECO_STAGE).partial/$(notdir $(ECO_STAGE)).odb RSS_ECO="$(ECO_LISTS)" $(PNR_RUN) flow/7_eco.tcl,$(ECO_STAGE).log)
	@grep -h '^ECO: [0-9]\|^ECO before\|^ECO after\|^ECO: done' $(ECO_STAGE).log
	@$(call publish,$(ECO_STAGE).partial,$(FLOW_DIR),$(notdir $(ECO_STAGE)).odb)

# Show that every bad change list is refused
# Each case names the refusal that it must end with in a line
# '# fails with: TEXT', and must leave no database behind.
eco-case: $(BASE).odb $(ECO_SPEF) flow/7_eco.tcl $(ECO_CASES)
	@mkdir -p $(ECO_CASE_DIR)
	@for path in $(ECO_CASES); do \
	  name=$$(basename $${path%.*}); \
	  expected=$$(sed -n 's/^# fails with: //p' $$path); \
	  if [ -z "$$expected" ]; then echo "eco-case: $$path has no '# fails with:' line"; exit 1; fi; \
	  echo "eco-case: $$name must fail with: $$expected"; \
	  rm -f $(ECO_CASE_DIR)/$$name.odb; \
	  if $(ECO_ENV) RSS_OUT=$(ECO_CASE_DIR)/$$name.odb RSS_ECO=$$path $(PNR_RUN) flow/7_eco.tcl \
	      > $(ECO_CASE_DIR)/$$name.log 2>&1; then \
	    echo "eco-case: $$name passed, so the stage misses it"; exit 1; \
	  fi; \
	  if ! grep '^ECO: refused: ' $(ECO_CASE_DIR)/$$name.log | grep -qF -- "$$expected"; then \
	    tail -n 20 $(ECO_CASE_DIR)/$$name.log; \
	    echo "eco-case: $$name failed, but not with its own message"; exit 1; \
	  fi; \
	  if [ -e $(ECO_CASE_DIR)/$$name.odb ]; then echo "eco-case: $$name wrote a database"; exit 1; fi; \
	  grep -h '^ECO: refused: ' $(ECO_CASE_DIR)/$$name.log; \
	done
	@echo "eco-case: all $(words $(ECO_CASES)) cases failed as they must"
