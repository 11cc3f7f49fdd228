# Unit idle shares and register load rates on the bench workload

UNIT_IDLE_DIR ?= build/power
UNIT_IDLE_CASE_DIR = $(UNIT_IDLE_DIR)/case
UNIT_IDLE_MONITOR = scripts/unit_idle_monitor.sv
UNIT_IDLE_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_IDLE_MODELS = $(wildcard tb/cells/*.v) \
  $(UNIT_IDLE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(UNIT_IDLE_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(UNIT_IDLE_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v
UNIT_IDLE_BENCH := $(call json,["bench"]["files"])
UNIT_IDLE_CASES = $(sort $(wildcard tests/cases/unit_idle_*))

# Workload plusargs of the design file, with the grade's period last as
# sign-off gives it
UNIT_IDLE_WORKLOAD := $(shell python3 -c 'import json; print(next(entry for entry in json.load(open("design.json"))["bench"]["plusargs"] if "+test=workload" in entry.split()))' 2> /dev/null)
UNIT_IDLE_PLUSARGS = $(UNIT_IDLE_WORKLOAD) +period_ns=$(RSS_CORE_PERIOD)

# Run the workload with monitor $(1) and extra plusargs $(2) into folder $(3)
unit_idle_run = mkdir -p $(3); \
  status=0; \
  $(BENCH_SIM) $(UNIT_IDLE_MODELS) $(RTL) $(UNIT_IDLE_BENCH) $(1) $(UNIT_IDLE_PLUSARGS) $(2) > $(3)/unit_idle.log 2>&1 || status=$$?; \
  python3 scripts/unit_idle_table.py $(3)/unit_idle.log $(3)/unit_idle.txt --status $$status \
    --plusargs "$(strip $(UNIT_IDLE_PLUSARGS) $(2))" --command "make unit-idle GRADE=$(GRADE) THREADS=$(THREADS)"

.PHONY: unit-idle unit-idle-case

unit-idle:
	@[ -n "$(UNIT_IDLE_WORKLOAD)" ] || { echo "unit-idle: FAIL design.json has no workload run"; exit 1; }
	@echo "unit-idle: workload at $(RSS_CORE_PERIOD) ns with $(UNIT_IDLE_MONITOR)"
	@start=$$SECONDS; \
	$(call unit_idle_run,$(UNIT_IDLE_MONITOR),,$(UNIT_IDLE_DIR)); \
	echo "unit-idle: $$((SECONDS - start)) s"

# Show that each failing case fails with its expected line
# A case file begins with a line "Expect: TEXT". A .patch case is applied to
# a copy of the monitor, and an .args case adds its other lines as plusargs.
unit-idle-case:
	@[ -n "$(UNIT_IDLE_CASES)" ] || { echo "unit-idle-case: FAIL no case in tests/cases"; exit 1; }
	@for case in $(UNIT_IDLE_CASES); do \
	  name=$$(basename $$case); \
	  name=$${name%.*}; \
	  folder=$(UNIT_IDLE_CASE_DIR)/$$name; \
	  expect=$$(sed -n '1s/^Expect: //p' $$case); \
	  [ -n "$$expect" ] || { echo "unit-idle-case: FAIL $$case has no Expect line"; exit 1; }; \
	  rm -rf $$folder; \
	  mkdir -p $$folder/scripts; \
	  cp $(UNIT_IDLE_MONITOR) $$folder/scripts/; \
	  plusargs=""; \
	  case $$case in \
	    *.patch) patch -s -d $$folder -p1 < $$case;; \
	    *.args) plusargs=$$(grep -v '^Expect:' $$case | tr '\n' ' ');; \
	    *) echo "unit-idle-case: FAIL $$case is neither a patch nor plusargs"; exit 1;; \
	  esac; \
	  echo "unit-idle-case: $$case must fail"; \
	  if ( $(call unit_idle_run,$$folder/scripts/unit_idle_monitor.sv,$$plusargs,$$folder) ) > $$folder/check.log 2>&1; then \
	    echo "unit-idle-case: FAIL $$case passed, so the check does not see it"; exit 1; \
	  fi; \
	  grep -h '^unit-idle: FAIL' $$folder/check.log | head -n 3 || true; \
	  grep -qF "$$expect" $$folder/check.log \
	    || { echo "unit-idle-case: FAIL $$case did not fail with: $$expect"; exit 1; }; \
	done
	@echo "unit-idle-case: every case failed as it must"
