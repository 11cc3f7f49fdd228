# Four-state check of the outputs after reset

XCHECK_DIR = build/xcheck
XCHECK_NETLIST ?= $(PLACED_NETLIST)
XCHECK_CASE = tests/cases/xcheck_irq_without_reset.patch
XCHECK_MEMORIES = \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
XCHECK_SIM = $(SIM_RUN) -DFUNCTIONAL --timescale 1ns/1ps --top rss_chip_xcheck_tb --seed 1

.PHONY: xcheck xcheck-case

# Check the RTL, the synthesized netlist and the layout's netlist
# The RTL takes the kit cells that it instantiates from tb/cells.
xcheck: $(NETLIST) $(XCHECK_NETLIST) tb/rss_chip_xcheck_tb.sv
	@mkdir -p $(XCHECK_DIR)
	@echo "xcheck: RTL"
	@$(XCHECK_SIM) $(wildcard tb/cells/*.v) $(XCHECK_MEMORIES) $(RTL) tb/rss_chip_xcheck_tb.sv > $(XCHECK_DIR)/rtl.log 2>&1 \
	  || { tail -n 20 $(XCHECK_DIR)/rtl.log; exit 1; }
	@grep -q '^xcheck: PASS' $(XCHECK_DIR)/rtl.log
	@for netlist in $(NETLIST) $(XCHECK_NETLIST); do \
	  echo "xcheck: $$netlist"; \
	  log=$(XCHECK_DIR)/$$(basename $$netlist .v).log; \
	  $(XCHECK_SIM) -nospecify $(SCAN_MODELS) -v $(KIT_VERILOG)/sg13g2_io/verilog/sg13g2_io.v $$netlist tb/rss_chip_xcheck_tb.sv > $$log 2>&1 \
	    || { tail -n 20 $$log; exit 1; }; \
	  grep -q '^xcheck: PASS' $$log; \
	done
	@echo "xcheck: no control output unknown after reset"

# Show that an output without reset fails
xcheck-case: tb/rss_chip_xcheck_tb.sv $(XCHECK_CASE)
	@rm -rf $(XCHECK_DIR)/case
	@mkdir -p $(XCHECK_DIR)/case
	@cp -r rtl tb $(XCHECK_DIR)/case/
	@patch -s -d $(XCHECK_DIR)/case -p1 < $(XCHECK_CASE)
	@echo "xcheck: $(XCHECK_CASE) must fail"
	@cd $(XCHECK_DIR)/case && if $(XCHECK_SIM) $(wildcard tb/cells/*.v) $(XCHECK_MEMORIES) $(RTL) tb/rss_chip_xcheck_tb.sv > case.log 2>&1 \
	    && grep -q '^xcheck: PASS' case.log; then \
	  echo "xcheck: the case passed, so the check does not see an unknown output"; exit 1; \
	fi
	@grep -h 'unknown control output' $(XCHECK_DIR)/case/case.log | head -n 1
	@echo "xcheck: the case failed as it must"
