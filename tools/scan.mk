# Scan shift simulation

# Stage under test
# The chains are traced in the stage's database and shifted in its netlist.
# Set SCAN_STAGE to the routed stage once it exists.
SCAN_STAGE ?= 3_place
SCAN_DATABASE ?= build/flow/$(SCAN_STAGE).odb
SCAN_NETLIST ?= build/flow/$(SCAN_STAGE).v
SCAN_DIR = build/scan/$(SCAN_STAGE)
SCAN_SEED ?= 1
SCAN_CASE = tests/cases/scan_chain_skips_flop.tcl

# Cell models
# The kit's I/O models are read as a library only for the corner and filler
# cells, because the pads of tb/cells come first. Timing is off, so every
# flop's UDP updates in zero time. Poppy still has a flop behind three clock
# buffers take its neighbour's old value, where Icarus passes the new one
# and loses a bit at every buffered clock branch.
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODELS = \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(wildcard tb/cells/sg13g2_IOPad*.v) \
  tb/cells/bondpad_70x70.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
SCAN_SIM = $(SIM_RUN) -nospecify -DFUNCTIONAL --top rss_chip_scan_tb \
  $(SCAN_MODELS) -v $(KIT_VERILOG)/sg13g2_io/verilog/sg13g2_io.v

.PHONY: scan scan-case

# Trace the chain lengths
$(SCAN_DIR)/chains.f: $(SCAN_DATABASE) scripts/scan_chains.tcl
	@mkdir -p $(@D)
	@RSS_IN=$< RSS_OUT=$@ $(PNR_RUN) scripts/scan_chains.tcl > $(SCAN_DIR)/chains.log 2>&1 \
	  || { tail -n 20 $(SCAN_DIR)/chains.log; echo "failed: see $(SCAN_DIR)/chains.log"; exit 1; }
	@grep -h '^Scan chains:' $(SCAN_DIR)/chains.log

# Shift every chain of the netlist
# The simulation takes seconds, so it runs on every call.
scan: $(SCAN_DIR)/chains.f $(SCAN_NETLIST) tb/rss_chip_scan_tb.sv
	@echo "scan: $(SCAN_NETLIST) with seed $(SCAN_SEED)"
	@$(SCAN_SIM) $(SCAN_NETLIST) tb/rss_chip_scan_tb.sv -f $(SCAN_DIR)/chains.f +seed=$(SCAN_SEED) 2>&1 \
	  | tee $(SCAN_DIR)/scan.log
	@grep -q '^scan: PASS' $(SCAN_DIR)/scan.log

# Show that a chain which skips one flop fails
$(SCAN_DIR)/case.v: $(SCAN_DATABASE) $(SCAN_CASE)
	@mkdir -p $(@D)
	@RSS_IN=$< RSS_OUT=$@ $(PNR_RUN) $(SCAN_CASE) > $(SCAN_DIR)/case_netlist.log 2>&1 \
	  || { tail -n 20 $(SCAN_DIR)/case_netlist.log; echo "failed: see $(SCAN_DIR)/case_netlist.log"; exit 1; }
	@grep -h '^Case:' $(SCAN_DIR)/case_netlist.log

scan-case: $(SCAN_DIR)/chains.f $(SCAN_DIR)/case.v tb/rss_chip_scan_tb.sv
	@echo "scan: $(SCAN_CASE) must fail"
	@if $(SCAN_SIM) $(SCAN_DIR)/case.v tb/rss_chip_scan_tb.sv -f $(SCAN_DIR)/chains.f +seed=$(SCAN_SEED) \
	    > $(SCAN_DIR)/case.log 2>&1; then \
	  echo "scan: the case passed, so the check does not see a skipped flop"; exit 1; \
	fi
	@grep -h '^ERROR\|^FATAL' $(SCAN_DIR)/case.log
	@grep -q 'scan: FAIL' $(SCAN_DIR)/case.log
	@echo "scan: the case failed as it must"
