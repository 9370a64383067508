# Testbench runs of lyndhurst_atc in Verilator and in the four-state simulator

BENCH_DIR ?= build/tb
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 0.941
BENCH_RUNS ?= test=workload test=latency test=fills test=invalidations test=power test=rail_loss \
              test=resets test=miss_backpressure test=stream test=apb_test test=random,seed=1 \
              test=random,seed=2,power=1
VERILATOR ?= verilator

BENCH_SOURCES := $(shell cat tb/atc_tb.f)
BENCH_BINARY := $(BENCH_DIR)/verilator/atc_tb

# A run passes when its last line, the simulator's closing report aside, is BENCH PASS and no line reports a failure
define bench_judge
if grep -v "^- \|^FIGURE \|^ *$$" $(2) | tail -n 1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL\|%Error\|ERROR" $(2); then \
  echo "PASS $(1)"; \
else \
  echo "FAIL $(1) (see $(2))"; \
  failed=1; \
fi
endef

.PHONY: bench bench-build bench-four-state

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): tb/atc_tb.f $(BENCH_SOURCES)
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps --x-initial unique --top-module atc_tb -f tb/atc_tb.f \
	  -Mdir $(BENCH_DIR)/verilator -o atc_tb -j $(BENCH_THREADS)

bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/logs/$$run.log; \
	  $(BENCH_BINARY) +verilator+rand+reset+2 +verilator+seed+7 $$(echo "+$$run" | sed 's/,/ +/g') \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  $(call bench_judge,$$run,$$log); \
	done; \
	exit $$failed

bench-four-state:
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set: include the tools make file"; exit 1; }
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/logs/$$run.four_state.log; \
	  $(FOUR_STATE_SIM) --timescale 1ns/1ps -f tb/atc_tb.f --top atc_tb $$(echo "+$$run" | sed 's/,/ +/g') \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  $(call bench_judge,$$run,$$log); \
	done; \
	exit $$failed
