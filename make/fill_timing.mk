# Timing with the metal fill

# Inputs
# The final DEF, database and GDS are read as they stand, so run this after
# make gds. FILL_TIMING_EXTRACTOR is openrcx, the extractor that sign-off
# runs, or router, which takes a tenth of the time and gives about 5% more
# capacitance. FILL_TIMING_CELLS is platform, the cell library that sign-off
# reads, or kit, the later release that the flow reads.
FILL_TIMING_LAYOUT ?= $(FINAL)
FILL_TIMING_EXTRACTOR ?= openrcx
FILL_TIMING_CELLS ?= platform
FILL_TIMING_DIR = build/fill_timing/$(GRADE_NAME)/$(FILL_TIMING_EXTRACTOR)_$(FILL_TIMING_CELLS)
FILL_TIMING_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
FILL_TIMING_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
FILL_TIMING_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
FILL_TIMING_CASE_DIR = build/fill_timing/case
FILL_TIMING_CASE = tests/cases/fill_timing_no_metal3.py
FILL_TIMING_REPORT_CASE = tests/cases/fill_timing_report_without_hold.sed

# Capacitance of each corner
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one.
FILL_TIMING_SCALES = slow 1.12 fast 0.88

# Runs on two threads
# These runs go beside other layout jobs, so they take two threads whatever
# THREADS the stages use.
FILL_TIMING_THREADS = 2
FILL_TIMING_RUN = $(patsubst $(THREADS),$(FILL_TIMING_THREADS),$(PNR_RUN))
fill_timing_extract_router = $(FILL_TIMING_RUN)
fill_timing_extract_openrcx = openroad -exit -no_init -no_splash -threads $(FILL_TIMING_THREADS)
FILL_TIMING_EXTRACT_RUN = $(fill_timing_extract_$(FILL_TIMING_EXTRACTOR))

.PHONY: fill-timing fill-timing-case

fill-timing:
	@if [ -z "$(FILL_TIMING_EXTRACT_RUN)" ]; then echo "fill-timing: unknown extractor $(FILL_TIMING_EXTRACTOR)"; exit 1; fi
	@for kind in gds def odb; do \
	  [ -f $(FILL_TIMING_LAYOUT).$$kind ] || { echo "fill-timing: missing $(FILL_TIMING_LAYOUT).$$kind"; exit 1; }; \
	done
	@rm -rf $(FILL_TIMING_DIR)
	@mkdir -p $(FILL_TIMING_DIR)

# Read the fill shapes
	@echo "fill-timing: fill of $(FILL_TIMING_LAYOUT).gds"
	@$(call logged,$(KLAYOUT) -zz -r scripts/fill_timing_shapes.py -rd gds=$(FILL_TIMING_LAYOUT).gds \
	  -rd map=$(FILL_TIMING_MAP) -rd output=$(FILL_TIMING_DIR)/fill.txt,$(FILL_TIMING_DIR)/shapes.log)
	@grep -h '^Fill shapes:' $(FILL_TIMING_DIR)/shapes.log

# Extract without fill, with all of it, with each layer's alone and with
# the kit's and the project's fill apart
# Only the states without fill, with the kit's alone and with all of it are
# timed, so only they get the corners' copies.
	@for state in none all $(FILL_TIMING_LAYERS) kit own; do \
	  fill=$(FILL_TIMING_DIR)/fill.txt; layers="$(FILL_TIMING_LAYERS)"; origins="kit own"; scales=; \
	  case $$state in \
	    none) fill=; scales="$(FILL_TIMING_SCALES)";; \
	    all) scales="$(FILL_TIMING_SCALES)";; \
	    kit) origins=kit; scales="$(FILL_TIMING_SCALES)";; \
	    own) origins=own;; \
	    *) layers=$$state;; \
	  esac; \
	  echo "fill-timing: extract with fill: $$state"; \
	  $(call logged,RSS_IN=$(FILL_TIMING_LAYOUT).def RSS_FILL=$$fill RSS_FILL_LAYERS="$$layers" RSS_FILL_ORIGINS="$$origins" \
	    RSS_RULES=$(FILL_TIMING_RULES) RSS_SCALES="$$scales" RSS_THREADS=$(FILL_TIMING_THREADS) RSS_OUT=$(FILL_TIMING_DIR)/$$state \
	    $(FILL_TIMING_EXTRACT_RUN) scripts/fill_timing_extract.tcl,$(FILL_TIMING_DIR)/$$state.extract.log); \
	done

# Time each mode at each corner, one session each
	@for state in none kit all; do \
	  for corner in slow fast; do \
	    for mode in $(MODES); do \
	      stem=$(FILL_TIMING_DIR)/$$state.$$corner.$$mode; \
	      $(call logged,RSS_IN=$(FILL_TIMING_LAYOUT).odb RSS_SPEF=$(FILL_TIMING_DIR)/$$state.$$corner.spef \
	        RSS_CORNER=$$corner RSS_CELLS=$(FILL_TIMING_CELLS) RSS_SDC=constraints/$(TOP)_$$mode.sdc \
	        RSS_THREADS=$(FILL_TIMING_THREADS) RSS_OUT=$$stem $(FILL_TIMING_RUN) scripts/fill_timing_sta.tcl,$$stem.log); \
	      echo "fill-timing: fill $$state, $$(grep -h '^Timing: .* endpoints$$' $$stem.log | cut -d' ' -f2-)"; \
	    done; \
	  done; \
	done

# Compare the states
	@python3 scripts/fill_timing_summary.py --dir $(FILL_TIMING_DIR) --modes "$(MODES)" \
	  --layers "$(FILL_TIMING_LAYERS)" | tee $(FILL_TIMING_DIR)/summary.txt

# Show that a GDS without Metal3 fill and a report without hold slack fail
fill-timing-case: $(FILL_TIMING_CASE) $(FILL_TIMING_REPORT_CASE)
	@rm -rf $(FILL_TIMING_CASE_DIR)
	@mkdir -p $(FILL_TIMING_CASE_DIR)
	@echo "fill-timing: $(FILL_TIMING_CASE) must fail"
	@$(call logged,$(KLAYOUT) -zz -r $(FILL_TIMING_CASE) -rd input=$(FILL_TIMING_LAYOUT).gds \
	  -rd output=$(FILL_TIMING_CASE_DIR)/no_metal3.gds,$(FILL_TIMING_CASE_DIR)/case.log)
	@grep -h '^Case:' $(FILL_TIMING_CASE_DIR)/case.log
	@if $(KLAYOUT) -zz -r scripts/fill_timing_shapes.py -rd gds=$(FILL_TIMING_CASE_DIR)/no_metal3.gds \
	    -rd map=$(FILL_TIMING_MAP) -rd output=$(FILL_TIMING_CASE_DIR)/fill.txt > $(FILL_TIMING_CASE_DIR)/shapes.log 2>&1; then \
	  echo "fill-timing: the case passed, so the reader does not see missing fill"; exit 1; \
	fi
	@grep -h '^Fill shapes: FAIL no fill shape on Metal3$$' $(FILL_TIMING_CASE_DIR)/shapes.log
	@echo "fill-timing: $(FILL_TIMING_REPORT_CASE) on the reports of $(FILL_TIMING_DIR) must fail"
	@[ -f $(FILL_TIMING_DIR)/summary.txt ] || { echo "fill-timing: no reports in $(FILL_TIMING_DIR), run make fill-timing first"; exit 1; }
	@cp $(FILL_TIMING_DIR)/*.slow.*.txt $(FILL_TIMING_DIR)/*.fast.*.txt $(FILL_TIMING_CASE_DIR)/
	@sed -f $(FILL_TIMING_REPORT_CASE) $(FILL_TIMING_DIR)/all.slow.func.txt > $(FILL_TIMING_CASE_DIR)/all.slow.func.txt
	@if python3 scripts/fill_timing_summary.py --dir $(FILL_TIMING_CASE_DIR) --modes "$(MODES)" \
	    --layers "$(FILL_TIMING_LAYERS)" > $(FILL_TIMING_CASE_DIR)/summary.log 2>&1; then \
	  echo "fill-timing: the case passed, so the summary does not see a missing section"; exit 1; \
	fi
	@grep -h '^Fill timing: FAIL .*all.slow.func.txt has no hold section$$' $(FILL_TIMING_CASE_DIR)/summary.log
	@echo "fill-timing: both cases failed as they must"
