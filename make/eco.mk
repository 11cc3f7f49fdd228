# Metal-only ECO of the routed base

ECO_LISTS ?= $(sort $(wildcard eco/[0-9]*.eco eco/[0-9]*.tcl))
ECO_PARASITICS = $(FLOW_DIR)/eco_parasitics
ECO_CORNERS = slow_1p08V_125C fast_1p32V_m40C
ECO_SPEF = $(ECO_CORNERS:%=$(ECO_PARASITICS)/%.spef)
ECO_RULES = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/rcx_patterns.rules
ECO_EXTRACT_RUN = openroad -exit -no_init -no_splash -threads $(THREADS)
ECO_ENV = $(FLOW_ENV) RSS_IN=$(BASE).odb RSS_PARASITICS=$(ECO_PARASITICS)

.PHONY: eco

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
$(ECO_STAGE).sha: $(BASE).odb flow/7_eco.tcl $(FLOW_SHARED) $(SDC) $(ECO_LISTS) $(ECO_SPEF) FORCE
	$(call stamp,$^,$(PNR_RUN) $(FLOW_ENV) $(ECO_LISTS))

$(ECO_STAGE).odb: $(ECO_STAGE).sha
	@echo "eco: $@ from $(words $(ECO_LISTS)) change lists"
	@$(call logged,$(ECO_ENV) RSS_OUT=$@ RSS_ECO="$(ECO_LISTS)" $(PNR_RUN) flow/7_eco.tcl,$(ECO_STAGE).log)
	@grep -h '^ECO: [0-9]\|^ECO before\|^ECO after\|^ECO: done' $(ECO_STAGE).log
