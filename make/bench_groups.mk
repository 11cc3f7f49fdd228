# Bench at another group width

# The chip is built at G = 8, and sign-off's bench runs see only that width.
# These runs build the bench with the chip's GROUP_WIDTH overridden and check
# the runs whose inputs follow G. The geometry run ends with the line latency
# after full lines and across a band switch.
BENCH_GROUPS_DIR = build/bench_groups
BENCH_GROUPS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_GROUPS_MODELS = $(wildcard tb/cells/*.v) \
  $(BENCH_GROUPS_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_GROUPS_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(BENCH_GROUPS_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v
BENCH_GROUPS_BENCH := $(call json,["bench"]["files"])
BENCH_GROUPS_RUNS = geometry limits bands workload random+seed=1 random+seed=2

.PHONY: bench-g16

bench-g16:
	@mkdir -p $(BENCH_GROUPS_DIR)/g16
	@failed=""; \
	for run in $(BENCH_GROUPS_RUNS); do \
	  plusargs="+test=$${run/+/ +}"; \
	  log=$(BENCH_GROUPS_DIR)/g16/$${run//[+=]/_}.log; \
	  echo "bench-g16: $$plusargs at $(RSS_CORE_PERIOD) ns"; \
	  $(BENCH_SIM) $(BENCH_DEFINE)RSS_BENCH_GROUP_WIDTH $(BENCH_PARAMETER) GROUP_WIDTH=16 $(BENCH_GROUPS_MODELS) $(RTL) $(BENCH_GROUPS_BENCH) \
	    $$plusargs +period_ns=$(RSS_CORE_PERIOD) > $$log 2>&1 || true; \
	  if grep -q '^BENCH PASS' $$log; then \
	    grep -h '^FIGURE line_latency_cycles' $$log | sed 's/^/bench-g16:   /'; \
	  else \
	    grep -h '^BENCH FAIL' $$log | sed 's/^/bench-g16:   /' || echo "bench-g16:   no verdict, see $$log"; \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-g16: FAIL$$failed"; exit 1; fi; \
	echo "bench-g16: every run passed"
