# Routed layout checks

# Inputs
# The checks read the last stage's database and GDS as they stand, so run
# them after make gds. The floorplan's DEF gives the starting utilization.
CHECK_DIR = build/checks
CHECK_LAYOUT ?= $(FINAL)
CHECK_FLOORPLAN_DEF ?= $(FLOW_DIR)/2_floorplan.def
LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
CHECK_RUN = PNR_RUN="$(PNR_RUN)" KLAYOUT="$(KLAYOUT)" LAYER_MAP=$(LAYER_MAP) bash scripts/check_layout.sh
LAYOUT_CASE = tests/cases/layout_keepout_breach.tcl
LAYOUT_CASE_GDS = tests/cases/layout_keepout_fill.py
LAYOUT_CASE_DIR = $(CHECK_DIR)/case

.PHONY: check-layout check-layout-case

# Check the last stage
# On the ECO variant, the spares that the change lists name may be in use.
check-layout:
	@mkdir -p $(CHECK_DIR)
	@$(if $(filter eco,$(VARIANT)),grep -ohw 'spare_[A-Za-z0-9_]*' $(ECO_LISTS) | sort -u,true) > $(CHECK_DIR)/spares_used.txt
	@RSS_SPARES_USED=$(CHECK_DIR)/spares_used.txt $(CHECK_RUN) $(CHECK_LAYOUT) $(CHECK_FLOORPLAN_DEF) $(CHECK_DIR)/layout

# Show that a breached corner fails
# The copy has a buffer, a Metal5 wire and a TopMetal1 wire in the corner,
# and a square of Metal3 fill in its GDS, one spare in use and one removed.
# Each must give its own FAIL line.
check-layout-case: $(LAYOUT_CASE) $(LAYOUT_CASE_GDS)
	@rm -rf $(LAYOUT_CASE_DIR)
	@mkdir -p $(LAYOUT_CASE_DIR)
	@echo "check-layout: $(LAYOUT_CASE) and $(LAYOUT_CASE_GDS) must fail"
	@$(call logged,RSS_IN=$(CHECK_LAYOUT).odb RSS_OUT=$(LAYOUT_CASE_DIR)/layout.odb RSS_CORNER=$(LAYOUT_CASE_DIR)/corner.txt \
	  $(PNR_RUN) $(LAYOUT_CASE),$(LAYOUT_CASE_DIR)/breach.log)
	@grep -h '^Case:' $(LAYOUT_CASE_DIR)/breach.log
	@$(call logged,$(KLAYOUT) -zz -r $(LAYOUT_CASE_GDS) -rd input=$(CHECK_LAYOUT).gds -rd map=$(LAYER_MAP) \
	  -rd region=$(LAYOUT_CASE_DIR)/corner.txt -rd output=$(LAYOUT_CASE_DIR)/layout.gds,$(LAYOUT_CASE_DIR)/fill.log)
	@grep -h '^Case:' $(LAYOUT_CASE_DIR)/fill.log
	@if $(CHECK_RUN) $(LAYOUT_CASE_DIR)/layout $(CHECK_FLOORPLAN_DEF) $(LAYOUT_CASE_DIR)/check > $(LAYOUT_CASE_DIR)/check.log 2>&1; then \
	  echo "check-layout: the case passed, so the check does not see the breach"; exit 1; \
	fi
	@for expected in '[1-9][0-9]* cells in the southeast keep-out' '[1-9][0-9]* shapes on Metal1 to Metal5 in the keep-out' \
	    '[1-9][0-9]* of [0-9]* signal nets .* above Metal5' '[1-9][0-9]* Metal3 shapes in the keep-out' \
	    '[0-9]* spare clusters of [0-9]* cells, [1-9][0-9]* missing' '[1-9][0-9]* spare pins in use'; do \
	  grep -h "^FAIL $$expected" $(LAYOUT_CASE_DIR)/check/summary.txt \
	    || { echo "check-layout: no FAIL line for: $$expected"; exit 1; }; \
	done
	@echo "check-layout: the case failed as it must"

# Worst paths of the last sign-off run
# Five setup paths at the slow corner and five hold paths at the fast one,
# over every mode, for the run record.
WORST_PATHS_DIR = $(CHECK_DIR)/worst_paths/$(GRADE_NAME)
WORST_PATHS_CASE = tests/cases/worst_paths_no_slack

.PHONY: worst-paths worst-paths-case

worst-paths:
	@mkdir -p $(WORST_PATHS_DIR)
	@python3 scripts/worst_paths.py --timing $(SIGNOFF_RUN_DIR)/timing --check setup --corner slow_1p08V_125C \
	  | tee $(WORST_PATHS_DIR)/setup.txt
	@python3 scripts/worst_paths.py --timing $(SIGNOFF_RUN_DIR)/timing --check hold --corner fast_1p32V_m40C \
	  | tee $(WORST_PATHS_DIR)/hold.txt

# Show that a report whose path has no slack fails
worst-paths-case: scripts/worst_paths.py
	@mkdir -p $(WORST_PATHS_DIR)
	@echo "worst-paths: $(WORST_PATHS_CASE) must fail"
	@if python3 scripts/worst_paths.py --timing $(WORST_PATHS_CASE) --check setup --corner slow_1p08V_125C --modes func \
	    > $(WORST_PATHS_DIR)/case.log 2>&1; then \
	  cat $(WORST_PATHS_DIR)/case.log; echo "worst-paths: the case passed, so a cut report goes unseen"; exit 1; \
	fi
	@grep -h 'FAIL .*a path without slack' $(WORST_PATHS_DIR)/case.log
	@echo "worst-paths: the case failed as it must"

# Flow timing of sign-off's worst paths
# The five worst setup and hold paths of the sign-off run, and the five worst
# of each port class in every mode that times it, are timed again in the
# router's session, with the flow's extraction and corner scales. The port
# paths come from sign-off's slack tables, which hold every endpoint.
CORRELATION_DIR = $(CHECK_DIR)/correlation/$(GRADE_NAME)
CORRELATION_CASE = tests/cases/correlate_no_such_path.txt
CORRELATION_PORT_CASE = tests/cases/correlate_port_path_untimed.txt
CORRELATION_CLASS_CASE = tests/cases/worst_paths_ports_no_status
CORRELATION_METAL_CASE = tests/cases/correlate_port_net_metal.tcl
CORRELATION_RUN = $(PNR_RUN) scripts/correlate_paths.tcl
CORRELATION_PORTS = $(CORRELATION_DIR)/ports_setup.txt $(CORRELATION_DIR)/ports_hold.txt

.PHONY: correlate correlate-case

correlate: $(WORST_PATHS_DIR)/setup.txt $(WORST_PATHS_DIR)/hold.txt
	@mkdir -p $(CORRELATION_DIR)
	@python3 scripts/worst_paths.py --ports --timing $(SIGNOFF_RUN_DIR)/timing --check setup --corner slow_1p08V_125C \
	  > $(CORRELATION_DIR)/ports_setup.txt || { cat $(CORRELATION_DIR)/ports_setup.txt; exit 1; }
	@python3 scripts/worst_paths.py --ports --timing $(SIGNOFF_RUN_DIR)/timing --check hold --corner fast_1p32V_m40C \
	  > $(CORRELATION_DIR)/ports_hold.txt || { cat $(CORRELATION_DIR)/ports_hold.txt; exit 1; }
	@grep -h '^worst_paths: [0-9]' $(CORRELATION_PORTS)
	@echo "correlate: sign-off's worst paths on $(FINAL).odb"
	@$(call logged,RSS_IN=$(FINAL).odb RSS_PATHS="$^ $(CORRELATION_PORTS)" RSS_OUT=$(CORRELATION_DIR)/paths.txt \
	  RSS_THREADS=$(THREADS) $(CORRELATION_RUN),$(CORRELATION_DIR)/correlate.log)
	@cat $(CORRELATION_DIR)/paths.txt
	@grep -h '^Correlation:' $(CORRELATION_DIR)/correlate.log

# Show that a missing path, a port path that the flow cannot time, a missing
# port class and pad metal on a port net each fail
correlate-case: $(CORRELATION_CASE) $(CORRELATION_PORT_CASE) $(CORRELATION_METAL_CASE) scripts/worst_paths.py
	@mkdir -p $(CORRELATION_DIR)/case
	@echo "correlate: $(CORRELATION_CASE) must fail"
	@if RSS_IN=$(FINAL).odb RSS_PATHS=$(CORRELATION_CASE) RSS_OUT=$(CORRELATION_DIR)/case/paths.txt RSS_THREADS=$(THREADS) \
	    $(CORRELATION_RUN) > $(CORRELATION_DIR)/case/correlate.log 2>&1; then \
	  echo "correlate: the case passed, so a missing path goes unseen"; exit 1; \
	fi
	@grep -h 'no port or cell u_core/u_merge/no_such_register' $(CORRELATION_DIR)/case/correlate.log | head -1
	@echo "correlate: $(CORRELATION_PORT_CASE) must fail"
	@if RSS_IN=$(FINAL).odb RSS_PATHS=$(CORRELATION_PORT_CASE) RSS_OUT=$(CORRELATION_DIR)/case/ports.txt RSS_THREADS=$(THREADS) \
	    $(CORRELATION_RUN) > $(CORRELATION_DIR)/case/ports.log 2>&1; then \
	  echo "correlate: the case passed, so a port path without timing goes unseen"; exit 1; \
	fi
	@grep -h '^FAIL setup func spi: no flow path spi_mosi -> u_core/u_span_port/span_data\[0\]' $(CORRELATION_DIR)/case/ports.log
	@echo "correlate: $(CORRELATION_CLASS_CASE) must fail"
	@if python3 scripts/worst_paths.py --ports --timing $(CORRELATION_CLASS_CASE) --check setup --corner slow_1p08V_125C \
	    --modes func > $(CORRELATION_DIR)/case/classes.log 2>&1; then \
	  cat $(CORRELATION_DIR)/case/classes.log; echo "correlate: the case passed, so a missing port class goes unseen"; exit 1; \
	fi
	@grep -h 'FAIL no setup path of status_outputs in func' $(CORRELATION_DIR)/case/classes.log
	@echo "correlate: $(CORRELATION_METAL_CASE) must fail"
	@if $(PNR_RUN) $(CORRELATION_METAL_CASE) > $(CORRELATION_DIR)/case/metal.log 2>&1; then \
	  echo "correlate: the case passed, so pad metal on a port net goes unseen"; exit 1; \
	fi
	@grep -h 'port nets carry extracted metal over .* fig_data\[1\] 1.620 pF' $(CORRELATION_DIR)/case/metal.log
	@echo "correlate: the cases failed as they must"

# Worst slack of each path class
# Read from every endpoint's slack in the sign-off run: setup at the slow
# corner and hold at the fast one, over every mode.
PATH_CLASS_DIR = $(CHECK_DIR)/path_classes/$(GRADE_NAME)
PATH_CLASS_CASE = tests/cases/path_classes_without_slack.tsv
path_tables = $(foreach mode,$(MODES),$(mode)=$(SIGNOFF_RUN_DIR)/timing/$(mode)/$(1)/sta.tsv)

.PHONY: path-classes path-classes-case

path-classes:
	@mkdir -p $(PATH_CLASS_DIR)
	@python3 scripts/path_classes.py $(call path_tables,slow_1p08V_125C) | tee $(PATH_CLASS_DIR)/setup.txt
	@python3 scripts/path_classes.py --side min $(call path_tables,fast_1p32V_m40C) | tee $(PATH_CLASS_DIR)/hold.txt

# Show that a table without slack lines fails
path-classes-case: scripts/path_classes.py $(PATH_CLASS_CASE)
	@mkdir -p $(PATH_CLASS_DIR)
	@echo "path-classes: $(PATH_CLASS_CASE) must fail"
	@if python3 scripts/path_classes.py func=$(PATH_CLASS_CASE) > $(PATH_CLASS_DIR)/case.log 2>&1; then \
	  cat $(PATH_CLASS_DIR)/case.log; echo "path-classes: the case passed, so an empty table goes unseen"; exit 1; \
	fi
	@grep -h 'FAIL .*no max slack lines' $(PATH_CLASS_DIR)/case.log
	@echo "path-classes: the case failed as it must"

# Global-route estimate against extraction
# Sign-off's five worst group buffer to merge paths of the speed grade, each
# net's global route beside its extraction, priced four ways: with the
# platform's values, with the values that the routing stage uses, and by
# the router's forecast from the extraction rules, which the routing stage
# does not use, once alone and once after the routing stage's values. The global routes are made
# afresh on the routed placement, as the routing stage and route-global make
# them. Each table ends with the capacitance per layer fitted on the
# extraction.
ESTIMATE_DIR = $(CHECK_DIR)/route_estimate
ESTIMATE_TABLE = $(SIGNOFF_OUT)/rss_chip_133/timing/func/slow_1p08V_125C/sta.tsv
ESTIMATE_CASE = tests/cases/route_estimate_few_paths.tsv
ESTIMATE_RUN = $(FLOW_ENV) RSS_IN=$(BASE).odb RSS_GLOBAL_ROUTE=fresh RSS_ESTIMATE_HOOK=$(ESTIMATE_RULES_HOOK) \
  $(PNR_RUN) scripts/route_estimate_table.tcl

.PHONY: route-estimate route-estimate-case

route-estimate:
	@mkdir -p $(ESTIMATE_DIR)
	@for values in platform routed rules rules_routed; do \
	  echo "route-estimate: $(BASE).odb with the $$values values"; \
	  $(call logged,RSS_ESTIMATE_VALUES=$$values RSS_SIGNOFF=$(ESTIMATE_TABLE) RSS_OUT=$(ESTIMATE_DIR)/$$values/paths $(ESTIMATE_RUN),$(ESTIMATE_DIR)/$$values.log); \
	  sed -n '6,11p' $(ESTIMATE_DIR)/$$values/paths.txt; \
	done

# Show that a table with fewer than five such paths fails
route-estimate-case: $(ESTIMATE_CASE)
	@mkdir -p $(ESTIMATE_DIR)/case
	@echo "route-estimate: $(ESTIMATE_CASE) must fail"
	@if RSS_ESTIMATE_VALUES=routed RSS_SIGNOFF=$(ESTIMATE_CASE) RSS_OUT=$(ESTIMATE_DIR)/case/paths $(ESTIMATE_RUN) \
	    > $(ESTIMATE_DIR)/case/estimate.log 2>&1; then \
	  echo "route-estimate: the case passed, so a short table goes unseen"; exit 1; \
	fi
	@grep -h '1 group buffer to merge setup paths, 5 asked' $(ESTIMATE_DIR)/case/estimate.log
	@echo "route-estimate: the case failed as it must"

# Worst path into one pin
# PIN names the pin and DELAY, max or min, the check; the path is read on the
# routed base and its extraction at the slow or the fast corner. A report,
# not a check. Pin names keep their dollar signs.
ENDPOINT_LOG = $(CHECK_DIR)/endpoint_path.log

.PHONY: endpoint-path

endpoint-path:
	@if [ -z '$(value PIN)' ]; then echo "endpoint-path: give PIN=<pin>"; exit 1; fi
	@mkdir -p $(CHECK_DIR)
	@RSS_IN=$(BASE).odb RSS_SPEF=$(BASE).$(if $(filter min,$(DELAY)),fast,slow).spef RSS_SDC=constraints/$(TOP)_func.sdc \
	  RSS_CORE_PERIOD=$(LAYOUT_PERIOD) RSS_PIN='$(value PIN)' RSS_DELAY=$(or $(DELAY),max) \
	  $(PNR_RUN) scripts/endpoint_path.tcl > $(ENDPOINT_LOG) 2>&1 || { grep -h '^Endpoint:' $(ENDPOINT_LOG); exit 1; }
	@sed -n '/^Endpoint:/,$$p' $(ENDPOINT_LOG)
